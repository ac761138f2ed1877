# ============================================================================
# setting.tcl : print one setting of a block for make
# ============================================================================

lassign $argv block name
source flow/$block/setup.tcl
puts [join [set $name]]
