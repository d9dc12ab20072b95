# -----------------------------------------------------------------------------
# synth.tcl  Flat Yosys synthesis at the slow corner
# -----------------------------------------------------------------------------
yosys -import
source flow/config.tcl
file mkdir $build_dir

# =============================================================================
# Libraries and sources
# =============================================================================
read_liberty -lib -overwrite -setattr liberty_cell {*}$slow_libs

set sources  [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
set includes [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["inc"]))}]
if {![llength $sources]} {
    error "design.json lists no RTL files"
}

# The macros stay black boxes from their Liberty even when a simulation
# model is in the file list.
set slang_args [list --top $design_name -G CALENDAR_BANKS=$calendar_banks --ignore-assertions]
foreach macro $macro_names {
    lappend slang_args --blackboxed-module $macro
}
foreach dir $includes {
    lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$sources

# Initial values are dropped because no ASAP7 flop can hold them.
setattr -unset init

# =============================================================================
# Generic synthesis
# =============================================================================
hierarchy -check -top $design_name
yosys proc

# RTL register nets
# Mark every net that holds a register before optimisation, so that the flop
# is later named after one of them. Constant folding otherwise makes other nets
# aliases: entry_word names bit 0 of each word_q once due_mask[0] folds to 1.
# The frontend joins nets through buffers, and opt_clean turns them into aliases.
opt_clean
setattr -set rtl_register 1 {t:$*dff*} {t:$dlatch*} %u {%co1:+[Q]} {w:*} %i %a

# Station registers
# Every bank captures the pop and ingest commands from the same centre
# registers, and both channels capture the same P5 and P7 words. Left alone,
# opt_merge keeps one of these registers to drive every region. A keep
# attribute on the flops of the channel and port units, and on any other flop
# loaded from the same net, holds one copy in each region.
set region_units {u_west_banks u_east_banks u_west_links u_east_links u_west_port u_east_port u_slot_port}
set region_wires {}
foreach unit $region_units {
    lappend region_wires "w:${unit}.*"
    if {[llength $region_wires] > 1} {
        lappend region_wires %u
    }
}
setattr -set keep 1 {*}$region_wires {%ci1:+$dff[Q]} {t:$dff} %i
opt_clean
setattr -set keep 1 a:keep {t:$dff} %i {%ci1:+$dff[D]} {%co1:+$dff[D]} {t:$dff} %i

# Duplicate flops stay apart. Copies without a reset, such as the class bits of
# table_key and table_class, agree only after their first load, and a merged
# flop has no start state that matches both RTL registers.
setattr -set keep 1 {t:$*dff*} {t:$dlatch*} %u

synth -top $design_name -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Register names
# Each flop takes the name of the net it drives, bit by bit, so that the
# equivalence check and the scan scripts find the RTL's registers.
splitnets
yosys rename -wire t:\$_*DFF*

# =============================================================================
# Technology mapping
# =============================================================================
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
set lib_args {}
foreach lib $slow_libs {
    lappend lib_args -liberty $lib
}

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Cell mapping
# The RTL's priority loops come out of Yosys as chains of 30 and more muxes,
# and ABC's default script keeps them (300 ps short at the slow corner). The
# passes of SOP balancing below restructure them before the final mapping.
set abc_constr $build_dir/1_synth.constr
set constr [open $abc_constr w]
puts $constr "set_driving_cell $abc_driver"
puts $constr "set_load $abc_load_ff"
close $constr

set abc_script $build_dir/1_synth.abc
set script [open $abc_script w]
puts $script "strash\n&get -n\n&fraig -x\n&put\nscorr\ndc2\nstrash\n&get -n\n&st\n&dch\n&nf"
for {set pass 0} {$pass < $abc_passes} {incr pass} {
    puts $script "&st\n&syn2\n&if -g -K 6\n&synch2\n&nf"
}
puts $script "&put\nbuffer -c\ntopo\nstime -c\nupsize -c\ndnsize -c\nstime -p"
close $script

abc -script $abc_script -constr $abc_constr {*}$lib_args {*}$dont_use_args

# Clean-up
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
check -assert -mapped

# =============================================================================
# Netlist and reports
# =============================================================================
write_verilog -noattr -noexpr -nohex -nodec $synth_netlist
tee -q -o $synth_stat stat {*}$lib_args

proc count_cells {pattern} {
    set found [string trim [tee -q -s result.string select -list t:$pattern]]
    if {$found eq ""} {
        return 0
    }
    return [llength [split $found "\n"]]
}

set cells_total   [count_cells *_ASAP7_75t_*]
set cells_buffer  [count_cells BUF*_ASAP7_75t_*]
set cells_tie     [count_cells TIE*_ASAP7_75t_*]
set cells_flop    [count_cells DFF*_ASAP7_75t_*]
set cells_gate    [count_cells ICG*_ASAP7_75t_*]
set cells_limited [count_cells *_ASAP7_75t_$vt_limited]
set macros        0
foreach macro $macro_names {
    incr macros [count_cells $macro]
}
set cells_logic   [expr {$cells_total - $cells_buffer - $cells_tie}]
set limited_pct   [expr {100.0 * $cells_limited / $cells_total}]

set summary [format "%-24s %8s\n" "calendar banks" $calendar_banks]
append summary [format "%-24s %8d\n" "standard cells" $cells_total]
append summary [format "%-24s %8d\n" "logic cells" $cells_logic]
append summary [format "%-24s %8d\n" "buffers" $cells_buffer]
append summary [format "%-24s %8d\n" "ties" $cells_tie]
append summary [format "%-24s %8d\n" "flops" $cells_flop]
append summary [format "%-24s %8d\n" "clock gates" $cells_gate]
append summary [format "%-24s %8d\n" "macros" $macros]
append summary [format "%-24s %8d\n" "SLVT cells" $cells_limited]
append summary [format "%-24s %7.1f%%\n" "SLVT share" $limited_pct]
set report [open $synth_stat a]
puts $report "\n$summary"
close $report
puts "\n$summary"

if {$limited_pct > $vt_limit_pct} {
    error [format "SLVT share %.1f%% is over the limit of %d%%" $limited_pct $vt_limit_pct]
}
if {[count_cells DFFHQx4*]} {
    error "DFFHQx4 left in the netlist"
}
