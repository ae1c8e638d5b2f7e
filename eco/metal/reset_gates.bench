+test=reset_access
