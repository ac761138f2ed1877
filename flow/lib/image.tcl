# ============================================================================
# image.tcl : picture of a placed or routed block
# ============================================================================

source flow/lib/platform.tcl
source $::env(BLOCK_DIR)/setup.tcl
set out_dir $::env(OUT_DIR)

read_lef $tech_lef
foreach lef [cell_lefs $vt_list] {
  read_lef $lef
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db $out_dir/$stage.odb

# Drawn without a window, which takes an absolute path. The supply straps
# are hidden so the cells show.
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 1000}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $out_dir/$stage.png]
