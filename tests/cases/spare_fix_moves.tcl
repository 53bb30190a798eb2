# A FIX THAT MOVES A CELL
# A spare inverter goes in front of the D input that the first ingress register drives, in name order, and that
# register is then moved by one site to make room, which a metal-only fix must never do. The guard after the fix
# must stop the run.
set block [ord::get_db_block]

set register {}
set load {}
set names [lmap inst [$block getInsts] { $inst getName }]
foreach name [lsort [lsearch -all -inline -glob $names u_ingress.*]] {
  set output [[$block findInst $name] findITerm Q]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    continue
  }
  set loads [lmap iterm [[$output getNet] getITerms] {
    expr {[[$iterm getMTerm] getName] eq "D" ? $iterm : [continue]}
  }]
  if { [llength $loads] } {
    set register [$block findInst $name]
    set load [lindex $loads 0]
    break
  }
}
if { $register eq {} } {
  utl::error FLW 1221 "moving fix: no ingress register drives a D input"
}

lassign [spare_centre $register] x y
spare_insert [spare_free inv $x $y] [[$load getNet] getName] [list [[$load getInst] getName] D]

# MOVE
lassign [$register getLocation] rx ry
$register setLocation [expr {$rx + [[[$register getMaster] getSite] getWidth]}] $ry
