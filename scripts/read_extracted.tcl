# Extracted parasitics for a check session

# Extract the routed database, and read the result back as SPEF: extract_parasitics alone fills the
# database's own store, which the timer does not read. Fail where most drivers stay unannotated.
proc read_extracted_parasitics {spef_file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  read_spef $spef_file
  sta::redirect_string_begin
  report_parasitic_annotation
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    error "read_extracted.tcl: no annotation count in: $report"
  }
  if {$unannotated > 1000} {
    error "read_extracted.tcl: $unannotated drivers without parasitics after reading $spef_file"
  }
  puts "read_extracted.tcl: $spef_file read, $unannotated drivers unannotated"
}
