# Crossings between clk_axi and clk_core against the integration notes' phase
# tolerance, on a netlist named by PHASE_NETLIST, run from the project's root

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {PHASE_NETLIST PDK_ROOT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set netlist $::env(PHASE_NETLIST)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
              $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
foreach file [concat $libs $netlist doc/integration.rst constraints/func.sdc] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# allowed arrival difference at the pins
set channel [open doc/integration.rst]
set notes [regsub -all {\s+} [read $channel] " "]
close $channel
if {![regexp {``clk_axi`` must therefore reach its pin within ([0-9.]+) ns of ``clk_core``} $notes -> allowed]} {
    fail "the integration notes give no arrival difference of clk_axi against clk_core"
}
puts "integration notes: clk_axi within $allowed ns of clk_core at the pins"

foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design rxfec
read_sdc constraints/func.sdc

# clock uncertainty of the worst path of one kind, from its report
proc path_uncertainty {from to kind} {
    sta::redirect_string_begin
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind \
        -format full_clock_expanded -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+(?:inter-)?clock uncertainty} $text -> value]} {
        fail "no $kind path from $from to $to to read the uncertainty from"
    }
    return [expr {abs($value)}]
}

set failed 0
foreach {kind check} {max setup min hold} {
    set own [path_uncertainty clk_core clk_core $kind]
    set needed [expr {$own + $allowed}]
    foreach {from to} {clk_axi clk_core clk_core clk_axi} {
        set value [path_uncertainty $from $to $kind]
        set verdict [expr {$value + 1e-6 >= $needed ? "ok" : "too small"}]
        puts [format "%-5s %-8s to %-8s uncertainty %.3f ns, needs %.3f (%.3f within clk_core + %.3f) %s" \
                  $check $from $to $value $needed $own $allowed $verdict]
        if {$verdict ne "ok"} {
            set failed 1
        }
    }
}
if {$failed} {
    fail "a crossing between clk_axi and clk_core is timed without the arrival difference of the integration notes"
}
puts "PASS: every crossing between clk_axi and clk_core carries the arrival difference of the integration notes"
