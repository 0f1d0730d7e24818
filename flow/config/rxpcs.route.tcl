# routing, in place of the settings in rxpcs.tcl: the partitions leave only M6 and M7 over them, and the
# buses of lanes 5 to 7 cross the row westwards on M6 and in the top strip, so M6 and M7 keep all their
# tracks. With the syndromes in beats and the receiving registers under the srams, 265 nets cross the
# cut at x = 300 um (run top-place-4) and the global route of the placed top ends without overflow.
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.0 M7 0.0}

# The trunk's buffers stand up to 110 um apart and were sized for M6 wires. Routed on M4 to M7 at
# minimum width the tree grew from 571 to 722 ps of insertion at global route, and with clock nets
# held to M6 and M7 the global route did not converge (run top-route-2). The nets that the trunk and
# lane branch buffers drive therefore get twice the spacing on M4 to M7 and twice the width on M6 and
# M7. At twice the width on M4 and M5 their short drops to the pins left 48 of the 72 violations of
# run top-route-3 (rectangle-only rule at the vias), so those two layers keep the minimum width. The
# eco stage finds the rule in the routed database and sets it to the same widths.
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M4:M7 *2}
} else {
  foreach name {M4 M5} {
    set layer [[ord::get_db_tech] findLayer $name]
    [$trunk_rule getLayerRule $layer] setWidth [$layer getWidth]
  }
}
foreach inst [$block getInsts] {
  if {![string match clock_trunk_* [$inst getName]] && ![string match clock_lane_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      assign_ndr -ndr clock_trunk -net [[$iterm getNet] getName]
    }
  }
}

# The detailed router took the top from 24,559 violations after its first pass to 72 after its tenth,
# and then stood there for four to eight minutes a pass (run top-route-3). Its passes are bounded, and
# the eco stage routes the nets of what is left again, within bounds of its own. In runs release-1
# and release-2 the passes left 24,368 / 4,308 / 3,367 / 385 / 155 / 55 / 39 / 34 / 34 / 13
# violations, and passes 5 to 9 took as long as the first (17 to 55 minutes each) for the last 142:
# the route stops after pass 4, and the eco stage routes the nets named in what is left with every
# other wire held, in sessions bounded in time (flow/eco.tcl).
set route_detail_options {-droute_end_iter 4}
set eco_detail_options {-droute_end_iter 12}
