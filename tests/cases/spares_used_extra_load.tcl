read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# EXTRA LOAD
# A functional input on the select register's QN moves to the fix's read decode, as a patch
# that wired one pin too many would leave it.
set enable [$block findNet eco_read_ctrl]
set source [$block findNet _10271_]
if {$enable eq "NULL" || $source eq "NULL"} { error "case: the fix's nets are not in $::env(CASE_SOURCE)" }
set moved ""
foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
        set moved $iterm
        break
    }
}
if {$moved eq ""} { error "case: no functional load on _10271_" }
$moved disconnect
$moved connect $enable
puts "case: [[$moved getInst] getName]/[[$moved getMTerm] getName] moved to eco_read_ctrl"

write_db $::env(CASE_DB)
