# Synthesis of the block named by the setup file, with yosys -c
yosys -import
package require json
source $::env(FLOW_SETUP)

set report_dir $build_dir/reports
file mkdir $report_dir

# Sources from the design description
set channel [open $design_json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set files [dict get $design files]
set include_args {}
foreach folder [dict get $design inc] {
    lappend include_args -I $folder
}

# Cells and SRAMs as black boxes, from their slow Liberty
foreach lib $libs(slow) {
    read_liberty -lib $lib
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$include_args {*}$files
hierarchy -check -top $top
chformal -remove
delete {t:$print} {t:$check}

# Coarse synthesis, keeping the hierarchy for the count by module. These are
# the steps of Yosys's synth script, with -keepdc on each optimization so
# that every RTL register stays a flip-flop of its own. Without it, two
# registers with the same next state are merged (u_output.reading into
# next_enabled, u_retire.issue_last_index into last_issued), a register that
# only ever loads one value is tied off (bit 30 of u_retire.row_contribution),
# and the rtl sign-off check finds no partner for either.
# Flip-flops are not merged into the read ports of constant tables, because
# that moves a pipeline register from ahead of a table to behind it and so
# shifts the decoder's stage boundaries. The write ports of a register array
# are not widened either, which would pack the decoder's stage3_ratio[0..2]
# into one word named stage3_ratio[0] and lose the names of the others.
yosys proc
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nordff -nowiden
opt_clean

# Fine synthesis, up to the cell mapping below
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc

# Flip-flops keep their register names, so that equivalence matches them
# bit by bit.
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
set cell_lib [lindex $libs(slow) 0]
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# The mapping script sizes for delay without inserting buffers, because
# placement repairs load and slew itself.
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_driver"
puts $channel "set_load [expr {$synth_load_ff / 1000.0}]"
close $channel
abc -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $synth_period_ps \
    -script {+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c}
setundef -zero
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Count by module, before flattening
tee -o $report_dir/synth_modules.txt stat -liberty $cell_lib -top $top

flatten
opt_clean -purge
splitnets
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $cell_lib

# Cell count against the specification's estimate and the locked size
tee -q -o $build_dir/synth_stat.json stat -json -liberty $cell_lib
set channel [open $build_dir/synth_stat.json]
set counts [dict get [json::json2dict [read $channel]] modules "\\$top" num_cells_by_type]
close $channel
set total 0
set support 0
set macros 0
dict for {type count} $counts {
    incr total $count
    if {[regexp {^sg13g2_(buf|tie)} $type]} {
        incr support $count
    }
    if {$type in $macro_masters} {
        incr macros $count
    }
}
set logic [expr {$total - $support - $macros}]
set channel [open $report_dir/synth_size.txt w]
puts $channel "cells $total, of which $macros macros and $support buffers and ties"
puts $channel "logic cells $logic, [format %.2f [expr {double($logic) / $planned_cells}]] of the estimate ($planned_cells)\
 and [format %.2f [expr {double($logic) / $locked_cells}]] of the planned size ($locked_cells)"
close $channel
log [exec cat $report_dir/synth_size.txt]

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
