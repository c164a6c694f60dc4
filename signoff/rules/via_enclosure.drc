# Via enclosure on two opposite sides, over the whole die
#
# A via must lie inside its metal with the rule's enclosure at both ends of one
# axis, left and right or top and bottom. The kit's deck measures these rules
# on pairs of facing edges, which passes a cut that its metal meets on two
# adjacent sides only, and the sign-off runs that deck on a sample of a large
# die's windows. Rule names and enclosures are those the kit's deck reports.

source($input, $top_cell)
report("Via enclosure on two opposite sides", $report)
deep

# GDS layers of the kit's layer map
metal = {
  2 => input(20, 0), 3 => input(30, 0), 4 => input(40, 0), 5 => input(50, 0),
  6 => input(60, 0), 7 => input(70, 0), 8 => input(80, 0), 9 => input(90, 0)
}
via = {
  2 => input(25, 0), 3 => input(35, 0), 4 => input(45, 0), 5 => input(55, 0),
  6 => input(65, 0), 7 => input(75, 0), 8 => input(85, 0), 9 => input(95, 0)
}

# A via fails when neither axis has the enclosure at both ends.
def opposite_sides(cut, wire, enclosure, rule)
  across = cut.sized(enclosure, 0)
  along = cut.sized(0, enclosure)
  failed = cut.interacting(across.not_inside(wire)).interacting(along.not_inside(wire))
  failed.output(rule, "#{rule} : via without #{(enclosure * 1000).round} nm of metal on two opposite sides")
end

# rule, via, metal, enclosure
opposite_sides(via[2], metal[2], 5.nm, "V2.M2.EN.1")
opposite_sides(via[3], metal[3], 5.nm, "V3.M3.EN.1")
opposite_sides(via[3], metal[4], 11.nm, "V3.M4.EN.2")
opposite_sides(via[4], metal[4], 11.nm, "V4.M4.EN.1")
opposite_sides(via[5], metal[5], 11.nm, "V5.M5.EN.1")
opposite_sides(via[6], metal[6], 11.nm, "V6.M6.EN.1")
opposite_sides(via[7], metal[7], 11.nm, "V7.M7.EN.1")
opposite_sides(via[8], metal[8], 20.nm, "V8.M8.EN.1")
opposite_sides(via[8], metal[9], 20.nm, "V8.M9.EN.2")
opposite_sides(via[9], metal[9], 20.nm, "V9.M9.EN.1")
