# Technology, cells and the design

set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_VT_LIST) {
  set vt_tag [dict get {RVT R LVT L SLVT SL} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Several corners are loaded together for repair (CORNERS), one corner otherwise
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [list $corner]}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach each_corner $corners {
  set each_tag [dict get {slow SS typical TT fast FF} $each_corner]
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $each_corner] : {}}]
  foreach vt $::env(ASAP7_VT_LIST) {
    set lib_dir $platform/lib/NLDM
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}_${each_tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${each_tag}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}_${each_tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${each_tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${each_tag}_nldm_220123.lib
  }

  # The SRAMs have a typical view only, which serves every corner. A hardened block has a
  # view for each corner, which the settings name with @CORNER@.
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty {*}$corner_option [string map [list @CORNER@ $each_corner] $lib]
  }
}

if {[info exists ::env(LOAD_DB)]} {
  read_db $::env(LOAD_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
  read_sdc $::env(SDC_FILE)
}
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# Hold repair keeps HOLD_SETUP_MARGIN of setup slack where the level sets it, so that hold
# buffers go on the branches of a port's input and not on its shared wire
set ::hold_setup_floor [expr {[info exists ::env(HOLD_SETUP_MARGIN)] ? [list -setup_margin $::env(HOLD_SETUP_MARGIN)] : {}}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] port_buffers.tcl]

# Settings of the tool's own
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
  source $::env(LAYOUT_HOOK)
}
