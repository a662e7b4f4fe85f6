# Clock latency and skew of the top at both corners

estimate_parasitics -placement
set clock_report $::env(REPORTS_DIR)/4_clock_latency.rpt
set channel [open $clock_report w]
foreach corner {slow fast} {
    foreach clock {clk_core clk_fab} {
        puts $channel [format "%s %s: mean register arrival %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
close $channel
foreach corner {slow fast} {
    report_clock_latency -include_internal_latency -digits 1 -scenes $corner >> $clock_report
    report_clock_skew -digits 1 -scenes $corner >> $clock_report
}
