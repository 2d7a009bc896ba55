# Libraries

set platform_dir $::env(PLATFORM_DIR)
set views_dir $::env(VIEWS_DIR)
set lib_dir $::env(LIB_DIR)

# Read the physical views unless a database brings them
if {[ord::get_db_tech] eq "NULL"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $views_dir/fakeregfile_128x64.lef
}

# Read the slow Liberty, or the slow and fast with timing_corners set
# Standard cells go first so that ps and fF stay the units. The SRAM view is typical only and
# serves both corners, with the derates of the SDC.
if {![info exists timing_corners]} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_SS_nldm_2*.lib]] {
        read_liberty $lib
    }
    read_liberty $views_dir/fakeregfile_128x64.lib
} else {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        set tag [dict get {slow SS fast FF} $corner]
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${tag}_nldm_2*.lib]] {
            # Skip the later fast SIMPLE release, whose arcs differ from the slow one's
            if {[string match *_250407.lib $lib]} {
                continue
            }
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $views_dir/fakeregfile_128x64.lib
    }
}
