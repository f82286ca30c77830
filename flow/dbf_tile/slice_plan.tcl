# SLICE PLAN
# Writes $results/slice_plan.csv (instance, beam, word, bit, row, site) for slice_place.

set block [ord::get_db_block]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set core [$block getCoreArea]
set row_count [expr {[$core dy] / $row_height}]
set beams [llength [get_ports in_valid*]]
set columns 29
# Rows a word is staggered over. The two-beam tile's narrower bands take four, which keeps
# the flops of a row about as far apart as six do in the four-beam tile.
set stagger [dict get {dbf_tile 6 dbf_b2_tile 4} $design]

# register source names and their instances, as synthesis recorded them
set record [open $results/synth.registers.tsv]
while {[gets $record line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line \t] source fate instance
    dict set flop $source $instance
}
close $record

# STAGES
# South to north, each stage as {gap above it} {word ...}. A word takes one band of rows and is
# a list of registers, each as {register column low high}: bits low to high of the register, bit
# b in column c + b. Column c holds bit weight 2^(c-9), so a data word's column is its lowest
# weight plus 9; Booth words sit under the partial product rows that they select. Product
# bits that never reach a result have no register and no site. A gap is in units of a section
# sum's logic.
set stages {
    1.6 {{x_even 11 0 11}  {x_odd 11 0 11}  {x_last 11 0 11}}
    1.0 {{coefficient_u.booth 7 0 14}
         {section_u_even.product_sum 0 3 28}
         {section_u_even.product_carry_low 0 3 3  section_u_even.product_carry 0 5 25}
         {section_u_even.addend 9 2 17}
         {section_u_odd.product_sum 0 3 28}
         {section_u_odd.product_carry_low 0 3 3  section_u_odd.product_carry 0 5 25}
         {section_u_odd.addend 9 2 17}}
    1.6 {{section_u_even.result 9 0 17}  {section_u_odd.result 9 0 17}  {u_last 9 0 17}}
    1.0 {{coefficient_v.booth 7 0 14}
         {section_v_even.product_sum 0 3 28}
         {section_v_even.product_carry_low 0 3 3  section_v_even.product_carry 0 5 27}
         {section_v_even.addend 9 0 17}
         {section_v_odd.product_sum 0 3 28}
         {section_v_odd.product_carry_low 0 3 3  section_v_odd.product_carry 0 5 27}
         {section_v_odd.addend 9 0 17}}
    1.6 {{section_v_even.result 9 0 17}  {section_v_odd.result 9 0 17}  {v_last_even 9 0 17}  {v_last_odd 9 0 17}}
    1.0 {{coefficient_w.booth 7 0 14}
         {section_w_even.product_sum 0 3 28}
         {section_w_even.product_carry_low 0 3 3  section_w_even.product_carry 0 5 27}
         {section_w_even.addend 9 0 17}
         {section_w_odd.product_sum 0 3 28}
         {section_w_odd.product_carry_low 0 3 3  section_w_odd.product_carry 0 5 27}
         {section_w_odd.addend 9 0 17}}
    0.2 {{section_w_even.result 9 0 17}  {section_w_odd.result 9 0 17}}
    2.6 {{coefficient_y.booth 7 0 14}
         {recursion_even.product_sum 0 3 28}
         {recursion_even.product_carry_low 0 3 3  recursion_even.product_carry 0 5 27}
         {recursion_odd.product_sum 0 3 28}
         {recursion_odd.product_carry_low 0 3 3  recursion_odd.product_carry 0 5 27}}
    0.3 {{recursion_even.y 9 0 17}  {recursion_odd.y 9 0 17}}
    0.0 {{out_even 9 0 15}  {out_odd 9 0 15}}
}

# ROWS
# The input register stands 0.2 gap units above the south edge, which leaves room for the
# input buffers.
set bottom_gap 0.2
set word_rows 0
set weight $bottom_gap
foreach {gap words} $stages {
    incr word_rows [expr {$stagger * [llength $words]}]
    set weight [expr {$weight + $gap}]
}
set unit [expr {double($row_count - $word_rows) / $weight}]
# Gaps round down, so that the stages never run past the top row.
set row [expr {int(floor($bottom_gap * $unit))}]
set stage_rows {}
foreach {gap words} $stages {
    lappend stage_rows $row
    set row [expr {$row + $stagger * [llength $words] + int(floor($gap * $unit))}]
}

# OCCUPIED SITES
# Taps and end caps are in place already. Each flop keeps room for SDFHx3, so that repair can
# size it up where it stands.
set room [expr {[[[ord::get_db] findMaster SDFHx3_ASAP7_75t_L] getWidth] / $site_width}]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set first [expr {([$box xMin] - [$core xMin]) / $site_width}]
    set last [expr {([$box xMax] - [$core xMin]) / $site_width}]
    for {set r [expr {([$box yMin] - [$core yMin]) / $row_height}]} {$r < ([$box yMax] - [$core yMin]) / $row_height} {incr r} {
        lappend taken($r) [list $first $last]
    }
}
set row_sites [expr {[$core dx] / $site_width}]

proc free_site {r wanted width} {
    global taken row_sites
    if {![info exists taken($r)]} { set taken($r) {} }
    for {set shift 0} {$shift < $row_sites} {incr shift} {
        foreach site [list [expr {$wanted + $shift}] [expr {$wanted - $shift}]] {
            if {$site < 0 || $site + $width > $row_sites} continue
            set clear 1
            foreach span $taken($r) {
                if {$site < [lindex $span 1] && $site + $width > [lindex $span 0]} { set clear 0; break }
            }
            if {$clear} {
                lappend taken($r) [list $site [expr {$site + $width}]]
                return $site
            }
        }
    }
    error "slice plan: row $r is full, taken $taken($r)"
}

# SITES
# Each beam owns an equal share of the core's width, in pin order. A word's bits are staggered
# over the stagger's rows by their column, counted across the whole core, so that flops of one
# row stand that many column pitches apart.
set band [expr {double([$core dx]) / $beams}]
set pitch [expr {$band / $columns}]
set flop_width [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]}]
set plan [open $results/slice_plan.csv w]
puts $plan "instance,beam,word,bit,row,site"
set count 0
for {set beam 0} {$beam < $beams} {incr beam} {
    foreach {gap words} $stages base $stage_rows {
        set word_index 0
        foreach word $words {
            foreach {register first low high} $word {
                for {set bit $low} {$bit <= $high} {incr bit} {
                    # Synthesis records a register of one bit without its index.
                    set source "gen_beam\[$beam\].allpass.$register"
                    if {$low != $high} { append source "\[$bit\]" }
                    if {![dict exists $flop $source]} { error "slice plan: no register $source" }
                    set column [expr {$first + $bit}]
                    set r [expr {$base + $stagger * $word_index + ($beam * $columns + $column) % $stagger}]
                    set centre [expr {$beam * $band + ($column + 0.5) * $pitch}]
                    set wanted [expr {round(($centre - $flop_width / 2.0) / $site_width)}]
                    set site [free_site $r $wanted $room]
                    puts $plan "[dict get $flop $source],$beam,$register,$bit,$r,$site"
                    incr count
                }
            }
            incr word_index
        }
    }
}
close $plan
puts "slice plan: $count registers in $columns columns a beam, pitch [format %.3f [expr {$pitch / 1000.0}]] um"
