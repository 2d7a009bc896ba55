# Synthesis of dir_slice
yosys -import

set top $::env(DESIGN_TOP)
set lib_dir $::env(LIB_DIR)
set views_dir $::env(VIEWS_DIR)
set out_netlist $::env(SYNTH_NETLIST)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

# Libraries at the slow corner, LVT first so that flops come from LVT
set std_libs {}
foreach vt {LVT RVT SLVT} {
    lappend std_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib]]
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set macro_lib $views_dir/fakeregfile_128x64.lib

# Keep flops on masters with a scan twin
# Yosys picks DFFHQx4 by default, which has none. Scan flops and clock gates stay out of ABC's reach.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $std_libs {
    lappend lib_args -liberty $lib
}

# Read cells and the SRAM view as black boxes
foreach lib [concat $std_libs [list $macro_lib]] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate the RTL with its own hierarchy
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
if {[info exists ::env(PTT_ENTRIES)] && $::env(PTT_ENTRIES) ne ""} {
    lappend slang_args -G PTT_ENTRIES=$::env(PTT_ENTRIES)
}
read_slang {*}$slang_args {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top $top

# Stop on a withdrawn memory shape
if {[catch {select -assert-none t:*256x64*}]} {
    error "synthesis: a 256x64 memory is instantiated, which the memory release withdrew"
}

# Map memories word by word before synthesis
# Widening merges the PTT's acks entries into two 56-bit words and renames their flops, so the
# RTL comparison at sign-off pairs them with the wrong entries. yosys proc is Tcl's own proc otherwise.
yosys proc
memory -nowiden

# Synthesize without flattening so that every cell keeps its unit's name
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name flops after their outputs for equivalence
splitnets
yosys rename -wire t:*DFF*

# Map flops and logic
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use_args -D $::env(CLOCK_PERIOD_PS)

# Tie constants with one cell per unit
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Flatten into one level, naming every cell after its unit
yosys rename -enumerate t:*
flatten
splitnets
opt_clean -purge

# Check and report
tee -o $reports_dir/synth_check.txt check -mapped
tee -o $reports_dir/synth_stat.txt stat {*}$lib_args -liberty $macro_lib
check -assert -mapped

# Hold the SLVT share to 35% of cells
set all_cells [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_*]] "\n"]]
set slvt_cells [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_SL]] "\n"]]
set slvt_share [expr {100.0 * $slvt_cells / $all_cells}]
yosys log [format "synthesis: %d standard cells, %d SLVT (%.1f%%)" $all_cells $slvt_cells $slvt_share]
if {$slvt_share > 35.0} {
    error "synthesis: SLVT share [format %.1f $slvt_share]% is over 35%"
}

write_verilog -noattr -noexpr -nohex -nodec $out_netlist
