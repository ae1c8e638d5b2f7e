bind dap_projector macro_access_monitor #(
  .NUM_ELEMENTS (NUM_ELEMENTS)
) u_macro_access (
  .clk_core        (clk_core),
  .rst_core_sync_n (rst_core_sync_n),
  .slot_load       (slot_load),
  .slot_kind       (slot_kind),
  .slot_scrub      (slot_scrub),
  .slot_row        (slot_row),
  .slot_pixel      (slot_pixel),
  .slot_host_table (slot_host_table),
  .slot_host_macro (slot_host_macro),
  .st_running      (st_running),
  .st_flushing     (st_flushing),
  .checked_accept  (checked_accept),
  .cal_write       (cal_write),
  .last_write      (last_write),
  .last_addr       (last_addr),
  .matrix_write    (matrix_write),
  .image_write     (image_write),
  .image_addr      (image_addr)
);
