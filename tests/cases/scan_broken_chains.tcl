# -----------------------------------------------------------------------------
# scan_broken_chains.tcl  Placed database with one short and two swapped chains
# -----------------------------------------------------------------------------
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Chain order
set order [dict create]
set listing [open $::env(SCAN_ORDER)]
while {[gets $listing line] >= 0} {
    lassign $line chain position name
    dict set order $chain $position $name
}
close $listing

set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc chain_flop {chain position} {
    global order instances
    return [dict get $instances [dict get $order $chain $position]]
}

# Chain 3 skips one flop
# Its flop 400 takes the scan input of flop 399, so the chain is one flop
# shorter and its inversion flips.
set skipped [chain_flop 3 399]
set next    [chain_flop 3 400]
[$next findITerm SI] connect [[$skipped findITerm SI] getNet]
puts "scan_broken_chains: chain 3 bypasses [$skipped getName]"

# Chains 0 and 1 swap scan inputs
set first_0 [chain_flop 0 0]
set first_1 [chain_flop 1 0]
set input_0 [[$first_0 findITerm SI] getNet]
set input_1 [[$first_1 findITerm SI] getNet]
[$first_0 findITerm SI] connect $input_1
[$first_1 findITerm SI] connect $input_0
puts "scan_broken_chains: chains 0 and 1 start from [$input_1 getName] and [$input_0 getName]"

write_db $::env(BAD_DB)
