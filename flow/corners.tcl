# ============================================================================
# corners.tcl    Slow and fast corners in one session
# ============================================================================

# From the clock tree on, setup is repaired at SS and hold at FF in one
# session. The macros have a typical view only, read into both corners.
proc read_corners {{corners {SS FF}}} {
    global platform vt_tags macro_masters
    source $platform/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        foreach tag $vt_tags {
            foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}VT_${corner}_nldm_2*.lib*]] {
                read_liberty -corner $corner $lib
            }
        }
        foreach master $macro_masters {
            read_liberty -corner $corner $platform/lib/NLDM/$master.lib
        }
    }
}

# Opens a database of a stage after placement with both corners
proc open_corner_stage {db} {
    read_db $db
    read_corners
    read_flow_sdc
    set_flow_rules
    set_layer_rules
}
