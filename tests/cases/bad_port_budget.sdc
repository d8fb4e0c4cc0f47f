# Bad case of the port timing: a record budget with a value of its own for rising data, which cannot be restated
# make r30-port-timing CHECK_ONLY=1 PORT_RUNS=func:slow PORT_CASE_SDC=tests/cases/bad_port_budget.sdc    (must fail)
source [file dirname [info script]]/../../constraints/xcor_1g2_func.sdc

set_output_delay {*}$core_clock -max -rise 480 [get_ports rec_tvalid]
