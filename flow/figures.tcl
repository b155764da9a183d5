# Stage figures: slack at both corners, clock tree, area and cell count
proc report_figures {stage} {
    puts "$stage: setup at SS, hold at FF"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
    report_checks -path_delay min -scenes slow -group_path_count 1 -format end -digits 1

    puts "$stage: clock tree"
    report_clock_skew -setup -scenes slow -digits 1
    report_clock_skew -hold -scenes fast -digits 1
    report_clock_latency -scenes slow -digits 1
    report_clock_latency -scenes fast -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators

    puts "$stage: area"
    report_design_area
    set cells 0
    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match {BUF*} [$master getName]] || [string match {HB*} [$master getName]]} {
            incr buffers
        }
    }
    puts "$stage: $cells cells, $buffers of them buffers (taps and fill aside)"
}
