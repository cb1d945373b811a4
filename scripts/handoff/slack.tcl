# Worst and total slack, setup and hold

proc slack_figures {} {
  set figures {}
  foreach side {max min} {
    tee -variable worst [list report_worst_slack -$side -digits 2]
    tee -variable total [list report_tns -$side -digits 2]
    lappend figures [string trim $worst] [string trim $total]
  }
  return $figures
}
