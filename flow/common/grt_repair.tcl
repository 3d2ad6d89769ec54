# ============================================================================
# grt_repair.tcl    Slew repair after the global route timing repair
# ============================================================================

# The flow repairs slew on the global route first and then timing, and the
# timing repair stretched some long nets over the 320 ps limit again (19
# pins, worst 551 ps at SS on the top, run top_signoff_2, and 18 pins, worst
# 331 ps, on the bank, run bank_final_4). Slew is repaired once more here,
# last, on the same parasitics, and the touched nets are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
