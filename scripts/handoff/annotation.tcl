# Stop on a driver that the SPEF leaves unannotated

tee -variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no count of unannotated drivers"
}
if {$unannotated + $partial > 0} {
  error "$unannotated drivers have no parasitics and $partial have only some"
}
puts "annotation: every driver has parasitics"
