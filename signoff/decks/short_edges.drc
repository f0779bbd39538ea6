# Spacing at short edges that the kit's deck leaves out (ASAP7 design rule manual).
#
# M1, M2 and M3 (Table 3.12.1, M1-M3 design rules).
#
# The rules class each facing edge by its length: long (over 36 nm), mid (24 to 36 nm) and tiny (under
# 24 nm), where an edge is a whole edge of a merged polygon. The spacing they ask for is
#   S.1  long against long   18 nm (side to side)
#   S.2  short against long  25 nm (tip to side; short is tiny or mid)
#   S.3  mid against mid     27 nm (tip to tip)
#   S.4  tiny against tiny   31 nm (tip to tip)
#   S.5  mid against tiny    31 nm (tip to tip)
# Each class pair is measured here as it stands, between edges that face each other (projection metric);
# corner-to-corner spacing (S.6) is left to the kit's deck.
#
# Run by the sign-off's drc check (source, report and the variables below come from it), or alone:
#   klayout -b -r signoff/decks/short_edges.drc -rd input=GDS -rd top_cell=TOP -rd report=LYRDB

source($input, $top_cell)
report("Spacing at short edges", $report)
# Flat, so that every marker is placed in the top cell's coordinates.
threads(4)

SHORT_MAX = 36.nm   # at most this long: short (tiny or mid)
TINY_MAX = 24.nm    # under this long: tiny

[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, number|
  edges = input(number, 0).edges
  long = edges.with_length(SHORT_MAX + 1.dbu, nil)
  short = edges.with_length(0, SHORT_MAX + 1.dbu)
  tiny = edges.with_length(0, TINY_MAX)
  mid = edges.with_length(TINY_MAX, SHORT_MAX + 1.dbu)
  long.space(18.nm, projection).output("#{name}.S.1", "#{name}.S.1: side-to-side spacing, both edges over 36 nm, under 18 nm")
  short.separation(long, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2: tip-to-side spacing, one edge at most 36 nm and the other over 36 nm, under 25 nm")
  mid.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3: tip-to-tip spacing, both edges 24 to 36 nm, under 27 nm")
  tiny.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4: tip-to-tip spacing, both edges under 24 nm, under 31 nm")
  mid.separation(tiny, 31.nm, projection).output("#{name}.S.5", "#{name}.S.5: tip-to-tip spacing, one edge 24 to 36 nm and the other under 24 nm, under 31 nm")
end

# Tip-to-tip spacing on adjacent tracks on the vertical layers M5 and M7 (Table 3.14.1, M4-M5 design rules,
# S.3, and the same rule of M6 and M7): 40 nm between the line ends of two wires one track apart that
# have no parallel run. The kit's deck widens the shapes along the wires here, as it rightly does on the
# horizontal M4 and M6, and so never sees a wire on the next track. Each shape is widened across its
# tracks by one track pitch, so that a wire's tips face those of the wires beside it, and the gaps
# between tips (horizontal edges) are measured; gaps between wires on one track are the kit's S.2 and are
# left out. The rule for line ends with a parallel run (S.4) is not measured here.
[["M5", 50, 48.nm], ["M7", 70, 64.nm]].each do |name, number, pitch|
  metal = input(number, 0)
  same_track = metal.space(40.nm, projection).edges.with_angle(0)
  metal.sized(pitch, 0).space(40.nm, projection).edges.with_angle(0).not(same_track).and(metal).output("#{name}.S.3", "#{name}.S.3: tip-to-tip spacing of two wires on adjacent tracks without a parallel run, under 40 nm")
end
