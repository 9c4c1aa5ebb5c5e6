# =============================================================================
# m4_parity.drc
# M4 shape heights over the whole die
# =============================================================================

source($input, $top_cell)
report("M4 height parity", $report)
deep

# M4 runs east to west, so a shape's height is the length of its vertical
# edges. Rule M4.W.3 allows odd multiples of the 24 nm minimum only, and
# pdngen's macro via landings were 96 and 48 nm tall. The kit's deck runs on
# sampled windows, so this rule covers every landing of the die.
m4 = input(40, 0)
upright = m4.edges.with_angle(90)
even = upright.with_length(48.nm)
(2..10).each do |multiple|
  even += upright.with_length((48 * multiple).nm)
end
even.output("M4.W.3", "M4 height is an even multiple of 24 nm")
