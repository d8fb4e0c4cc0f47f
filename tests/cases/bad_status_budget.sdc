# Bad case of the status pin timing: 60 ps more of the reg_clk period outside the block on mbist_done
# make r21-status-timing CHECK_ONLY=1 STATUS_RUNS=func:slow STATUS_CASE_SDC=tests/cases/bad_status_budget.sdc    (must fail)
source [file dirname [info script]]/../../constraints/xcor_1g2_func.sdc

set_output_delay {*}$register_clock -max 1660 [get_ports mbist_done]
