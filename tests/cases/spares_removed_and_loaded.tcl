read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# REMOVED SPARE
# Spares are dont_touch, which an edit must first clear.
set register [$block findInst spare_03_SDFHx1_1]
$register setDoNotTouch 0
[$block findNet spare_03_tie] setDoNotTouch 0
odb::dbInst_destroy $register

# LOADED SPARE
# The inverter's output joins the net of the first input port, as a fix that used the spare
# without listing it would.
set inverter [$block findInst spare_05_INVx1_0]
$inverter setDoNotTouch 0
set net [odb::dbNet_create $block case_spare_output]
[$inverter findITerm Y] connect $net
set port [lindex [$block getBTerms] 0]
foreach iterm [[$port getNet] getITerms] {
    $iterm disconnect
    $iterm connect $net
    break
}

write_db $::env(CASE_DB)
