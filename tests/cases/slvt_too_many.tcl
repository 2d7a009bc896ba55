# Too many SLVT cells

# Swap every other regular-Vt cell for its SLVT twin, which takes the share past 35%
set db [ord::get_db]
set swapped 0
set parity 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} {
        continue
    }
    if {[incr parity] % 2} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "case: $swapped cells swapped to SLVT"
