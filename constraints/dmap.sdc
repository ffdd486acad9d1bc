# MODE
# Sign-off sets SIGNOFF_MODE. The flow sets none and closes the func clocks with scan_en left
# free.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}

switch $mode {
    func {
        set clk_period 976.5625
        set hclk_period 2500.0
        set test_value 0
    }
    shift {
        set clk_period 10000.0
        set hclk_period 10000.0
        set test_value 1
    }
    flow {
        set clk_period 976.5625
        set hclk_period 2500.0
    }
    default {
        error "dmap.sdc: unknown mode $mode (func or shift)"
    }
}

source /opt/signoff/sdc.tcl

# CLOCKS AND INTERFACES
source constraints/clocks.sdc
source constraints/core.sdc
source constraints/fabric.sdc
source constraints/test.sdc

# EXCEPTIONS
source constraints/crossings.sdc
source constraints/derates.sdc
