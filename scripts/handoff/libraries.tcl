# Liberty of one corner

# Read the standard cells of this corner only
# With a second corner loaded, write_timing_model gives the fast view the slow clock-to-output.
set slow_libs [lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_SS_nldm_2*.lib]]
if {![llength $slow_libs]} {
    error "$corner: no SS Liberty in $::env(LIB_DIR), run make libs"
}
switch $corner {
    slow { set corner_libs $slow_libs }
    fast { set corner_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] }
    default { error "unknown corner $corner, expected slow or fast" }
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $corner_libs {
    read_liberty $lib
}

# Read the SRAM view, which exists at the typical corner only
read_liberty $::env(VIEWS_DIR)/fakeregfile_128x64.lib
