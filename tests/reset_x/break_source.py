import sys

# one line of a source copy replaced by another, which must be found exactly once
path, old, new = sys.argv[1:4]
text = open(path).read()
count = text.count(old)
if count != 1:
    sys.exit("%s holds '%s' %d times, not once" % (path, old, count))
open(path, "w").write(text.replace(old, new))
print("%s: '%s' became '%s'" % (path, old.strip(), new.strip()))
