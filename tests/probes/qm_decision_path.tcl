# Usage: CHECK_DB=6_final.odb CHECK_SDC=flow/sdc/madiun.sdc CHECK_SPEF_DIR=<sign-off>/parasitics
#   openroad -no_init -no_splash -exit tests/probes/qm_decision_path.tcl
source scripts/checks/common.tcl
load_session qm_decision_path func slow_1p08V_125C
set_propagated_clock [all_clocks]

# CUT-THROUGH DECISION
puts "== from tx_rate"
report_checks -path_delay max -from [get_cells {u_core.u_qm.tx_rate*_reg}] -format end -group_path_count 5
report_checks -path_delay max -from [get_cells {u_core.u_qm.tx_rate*_reg}] -fields {fanout}
puts "== from r_rate_seen"
report_checks -path_delay max -from [get_cells {u_core.u_qm.r_rate_seen*_reg}] -format end -group_path_count 3
puts "== from r_settled"
report_checks -path_delay max -from [get_cells {u_core.u_qm.r_settled*_reg}] -format end -group_path_count 3
puts "== into r_settled"
report_checks -path_delay max -to [get_cells {u_core.u_qm.r_settled*_reg}] -format end -group_path_count 3
