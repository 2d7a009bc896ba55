# Filler cells of dir_slice

source $::env(FLOW_SCRIPTS)/settings.tcl
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
read_db $::env(FLOW_DIR)/5_3_eco.odb
source $::env(FLOW_SCRIPTS)/load.tcl

# Fill every free site of the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $::env(FLOW_DIR)/5_4_fill.odb
