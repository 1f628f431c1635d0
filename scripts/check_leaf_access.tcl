source flow/session.tcl
source flow/trunk_fix.tcl

# leaf wires from a leaf route laid on a database as the top's route stage
# lays them (STAGE route, on 7_grt.odb, every leaf) or the ECO does (STAGE eco,
# on 7_route.odb, the leaves in LEAF_NETS)
read_db $::env(DATABASE)
switch -- $::env(STAGE) {
    route {
        fix_clock_trunks
        fix_leaf_nets $::env(WIRES) $::env(REPORT)
    }
    eco {
        fix_leaf_nets $::env(WIRES) $::env(REPORT) $::env(LEAF_NETS)
    }
    default {
        error "check leaf access: STAGE must be route or eco"
    }
}
