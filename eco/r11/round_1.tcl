# Revision 1.1, round 1: late RetryAck check

source [file join [file dirname [file normalize [info script]]] .. load.tcl]
source $::env(ECO_HOOK)
source [file join [file dirname [file normalize [info script]]] edits.tcl]
load_eco $::env(ECO_START)
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set entries 160
set tag_bits 8
set eco_cells {}
set eco_nets {}

# Add a cell that drives a new net from the given nets, placed at the middle of its inputs' drivers
proc add_gate {master name inputs} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] eco${::round}_$name]
  if {$cell eq "NULL"} {
    error "cannot add $master as $name"
  }
  set out [odb::dbNet_create $::block eco${::round}_${name}_out]
  set x 0
  set y 0
  set count 0
  foreach {pin net} $inputs {
    [$cell findITerm $pin] connect $net
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set box [[$driver getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  [$cell findITerm Y] connect $out
  if {$count} {
    $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
    $cell setPlacementStatus PLACED
  }
  lappend ::eco_cells $cell
  lappend ::eco_nets $out
  return $out
}

# Split the loads of a net into groups of at most max_fanout by halving the longer side, and drive
# each group through a buffer at its middle. Levels are added until the driver sees max_fanout.
proc buffer_loads {net max_fanout name} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  while {[llength $loads] > $max_fanout} {
    set groups [split_loads $loads $max_fanout]
    set loads {}
    set index 0
    foreach group $groups {
      set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] \
        eco${::round}_${name}_buffer_${level}_$index]
      set out [odb::dbNet_create $::block eco${::round}_${name}_${level}_$index]
      set x 0
      set y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $out
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend ::eco_cells $buffer
      lappend ::eco_nets $out
      lappend loads [$buffer findITerm A]
      incr index
    }
    incr level
  }
}

proc split_loads {loads max_fanout} {
  if {[llength $loads] <= $max_fanout} {
    return [list $loads]
  }
  set points {}
  set xs {}
  set ys {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend points [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set low {}
  set high {}
  foreach point [lrange $sorted 0 [expr {$half - 1}]] {
    lappend low [lindex $point 0]
  }
  foreach point [lrange $sorted $half end] {
    lappend high [lindex $point 0]
  }
  return [concat [split_loads $low $max_fanout] [split_loads $high $max_fanout]]
}

# Hold every cell of the start where it is, so that the new cells take free sites and fillers only
set held [hold_placed]

# Open the edit session of the router before the netlist changes
eco_open_edits

# Tap each tag bit of both slots once, beside its register, so that the new loads stay off the
# register's own paths. Every register drives QN only, so the response slot's tap is the low
# select of the trees.
for {set bit 0} {$bit < $tag_bits} {incr bit} {
  set tag_qn [add_gate BUFx2_ASAP7_75t_R tag_qn_$bit [list A [pin_net [register "u_unpacker.rsp_pin\[$bit\]"] QN]]]
  add_gate BUFx4_ASAP7_75t_R tag_low_$bit [list A $tag_qn]
  add_gate INVx3_ASAP7_75t_R tag_high_$bit [list A $tag_qn]
}

# Same-tag beat in the data slot: rdat_taken, and rdat_tag equal to rsp_tag
set equal {}
for {set bit 0} {$bit < $tag_bits} {incr bit} {
  set dat_qn [add_gate BUFx2_ASAP7_75t_R data_tag_qn_$bit [list \
    A [pin_net [register "u_unpacker.dat_pin\[[expr {256 + $bit}]\]"] QN]]]
  lappend equal [add_gate XNOR2x1_ASAP7_75t_R same_tag_bit_$bit [list \
    A [$block findNet eco${round}_tag_qn_${bit}_out] B $dat_qn]]
}
set equal_low [add_gate AND4x2_ASAP7_75t_R same_tag_low [list A [lindex $equal 0] B [lindex $equal 1] \
  C [lindex $equal 2] D [lindex $equal 3]]]
set equal_high [add_gate AND4x2_ASAP7_75t_R same_tag_high [list A [lindex $equal 4] B [lindex $equal 5] \
  C [lindex $equal 6] D [lindex $equal 7]]]
set data_live [add_gate NOR2x1_ASAP7_75t_R data_live [list \
  A [pin_net [register u_unpacker.dat_pin_valid] QN] B [pin_net [register u_unpacker.link_up] QN]]]
set same_tag [add_gate AND4x2_ASAP7_75t_R same_tag [list A $equal_low B $equal_high C $data_live \
  D [pin_net [register "u_unpacker.dat_pin\[269\]"] QN]]]
set same_tag_entries [add_gate BUFx12f_ASAP7_75t_R same_tag_entries [list A $same_tag]]

# Each entry: late = (responded | same_tag & read) & ~awaiting, with
# responded = done | released | (~write & (arrived[0] | arrived[1])) and read = ~write & ~dataless.
# ~(late & ~retried) gates the D of both flags.
set responded_list {}
set open_read_list {}
for {set n 0} {$n < $entries} {incr n} {
  set prefix "u_tracker.entry\[$n\]"
  set retried [register $prefix.retried_r]
  set awaiting [register $prefix.awaiting_r]
  set awaiting_qn [pin_net $awaiting QN]
  set write_qn [pin_net [register $prefix.write_r] QN]
  set arrived [add_gate NAND2x1_ASAP7_75t_R arrived_$n [list \
    A [pin_net [register "$prefix.arrived_r\[0\]"] QN] B [pin_net [register "$prefix.arrived_r\[1\]"] QN]]]
  set read_data [add_gate NAND2x1_ASAP7_75t_R read_data_$n [list A $write_qn B $arrived]]
  set responded [add_gate NAND3x1_ASAP7_75t_R responded_$n [list \
    A [pin_net [register $prefix.done_r] QN] B [pin_net [register $prefix.released_r] QN] C $read_data]]
  set open_read [add_gate AND3x1_ASAP7_75t_R open_read_$n [list A $awaiting_qn B $write_qn \
    C [pin_net [register $prefix.dataless_r] QN]]]
  set late [add_gate AO22x1_ASAP7_75t_R late_$n [list A1 $responded A2 $awaiting_qn B1 $same_tag_entries B2 $open_read]]
  set keep [add_gate NAND2x1_ASAP7_75t_R keep_$n [list A [pin_net $retried QN] B $late]]
  foreach {flag name} [list $retried retried $awaiting awaiting] {
    set old [take_d $flag]
    give_d $flag [add_gate AND2x2_ASAP7_75t_R ${name}_$n [list A $old B $keep]]
  }
  lappend responded_list [add_gate NAND2x1_ASAP7_75t_R responded_open_n_$n [list A $responded B $awaiting_qn]]
  lappend open_read_list $open_read
}

# The accept of a RetryAck already needs ~retried of its tag, so the refusal for tag t is
# responded[t] & ~awaiting[t], or same_tag & ~awaiting[t] & read[t]. Two trees select both terms by
# rsp_tag from registers alone, and the late same-tag term joins after them. The levels alternate
# between AOI22 and OAI22, each of which selects and inverts. Tags 160 and up have no entry and no
# accept, so their branch is left to entries 128 to 159.
proc select_tree {name leaves inverted} {
  set level_inputs $leaves
  for {set bit 0} {$bit < $::tag_bits} {incr bit} {
    set high_select [$::block findNet eco${::round}_tag_high_${bit}_out]
    set low_select [$::block findNet eco${::round}_tag_low_${bit}_out]
    set next {}
    set index 0
    for {set i 0} {$i + 1 < [llength $level_inputs]} {incr i 2} {
      set low [lindex $level_inputs $i]
      set high [lindex $level_inputs [expr {$i + 1}]]
      if {$inverted} {
        lappend next [add_gate OAI22x1_ASAP7_75t_R ${name}_${bit}_$index [list \
          A1 $low A2 $high_select B1 $high B2 $low_select]]
      } else {
        lappend next [add_gate AOI22x1_ASAP7_75t_R ${name}_${bit}_$index [list \
          A1 $low A2 $low_select B1 $high B2 $high_select]]
      }
      incr index
    }
    # An odd input at bits 5 and 6 is the branch of tags 128 to 159. It passes on unchanged and
    # meets the other branch at bit 7 with the same polarity, after two inverting levels.
    if {[llength $level_inputs] % 2} {
      lappend next [lindex $level_inputs end]
    }
    set level_inputs $next
    set inverted [expr {!$inverted}]
  }
  if {[llength $level_inputs] != 1} {
    error "select tree $name ended with [llength $level_inputs] outputs"
  }
  return [list [lindex $level_inputs 0] $inverted]
}

lassign [select_tree responded_select $responded_list 1] responded_selected responded_inverted
lassign [select_tree open_read_select $open_read_list 0] open_read_selected open_read_inverted
if {!$responded_inverted || $open_read_inverted} {
  error "select trees ended with the wrong polarity"
}
set same_tag_read_n [add_gate NAND2x1_ASAP7_75t_R same_tag_read_n [list A $same_tag B $open_read_selected]]
set refused [add_gate NAND2x1_ASAP7_75t_R refused [list A $responded_selected B $same_tag_read_n]]

# The accept term feeds the grant pick's stage register and RETRY_ACKS, each now gated by both
# terms of the refusal; a refused RetryAck counts in PROTOCOL_ERRORS instead
set stage_retry [register u_tracker.u_grant_pick.stage_retry]
set retry_event [register u_tracker.retry_ack_event]
set error_event [register u_tracker.rsp_error_event]
set stage_old [take_d $stage_retry]
give_d $stage_retry [add_gate AND3x1_ASAP7_75t_R stage_retry [list \
  A $stage_old B $responded_selected C $same_tag_read_n]]
set retry_old [take_d $retry_event]
set error_old [take_d $error_event]
give_d $retry_event [add_gate AND3x1_ASAP7_75t_R retry_ack_event [list \
  A $retry_old B $responded_selected C $same_tag_read_n]]
give_d $error_event [add_gate AO21x1_ASAP7_75t_R rsp_error_event [list A1 $retry_old A2 $refused B $error_old]]

# Buffer the wide nets: the same-tag term to every entry, and each tag bit to its tree level
buffer_loads $same_tag_entries 16 same_tag
for {set bit 0} {$bit < $tag_bits} {incr bit} {
  buffer_loads [$block findNet eco${round}_tag_low_${bit}_out] 16 tag_low_$bit
  buffer_loads [$block findNet eco${round}_tag_high_${bit}_out] 16 tag_high_$bit
}
puts "Round $round: [llength $eco_cells] cells added, [llength [lsort -unique $eco_nets]] nets changed"

# Legal places and routes for the edits, then the database and its timing
finish_edit_round $held
