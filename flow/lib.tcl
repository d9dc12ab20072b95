# -----------------------------------------------------------------------------
# lib.tcl  Libraries, LEFs and corners for OpenROAD
# -----------------------------------------------------------------------------
source $platform_dir/liberty_suppressions.tcl
set_thread_count $thread_count

# =============================================================================
# LEF
# =============================================================================
# Only the first stage reads LEF. Later stages take it from their database.
proc load_lefs {} {
    foreach lef $::lefs {
        read_lef $lef
    }
}

# =============================================================================
# Liberty by corner
# =============================================================================
# The standard cells are read first because the first library sets the
# session's units (ps and fF). The SRAM views are in ns and pF.
proc load_liberty {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

# =============================================================================
# Parasitics
# =============================================================================
# Needs a linked design. The platform gives M8 and M9 no resistance, which
# stops the IR drop analysis, so they get the extraction rules' values.
proc load_parasitics {} {
    source $::rc_script
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
