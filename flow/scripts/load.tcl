# Libraries at the slow corner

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

# Read the slow Liberty, standard cells first so that ps and fF stay the units
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_SS_nldm_2*.lib]] {
    read_liberty $lib
}
read_liberty $views_dir/fakeregfile_128x64.lib
