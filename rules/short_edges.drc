# Spacing at the short edges of M1, M2 and M3, measured by each edge's own
# length, over the whole layout.
#
# The rules are those of the ASAP7 design rule manual, section 3.12 (M1-M3
# design rules), which hold for M1, M2 and M3 alike:
#   S.1  side to side, both edges over 36 nm                     18 nm
#   S.2  tip to side, one edge 36 nm or less, the other over 36  25 nm
#   S.3  tip to tip, both edges from 24 to 36 nm                 27 nm
#   S.4  tip to tip, both edges under 24 nm                      31 nm
#   S.5  tip to tip, one edge from 24 to 36 nm, the other under  31 nm
#   S.6  corner to corner                                        20 nm
# S.1 to S.5 are projection spacings between facing edges that run beside
# each other; S.6 is the Euclidean distance between edges that do not, so
# between the corners. Edges are those of the merged layer, so the gaps
# inside one polygon count too.
#
# Inputs (klayout -b -r rules/short_edges.drc -rd input=GDS -rd report=RDB,
# and -rd top_cell=NAME where the GDS holds more than one top cell, and
# -rd threads=N for N threads). The
# script writes one category for each rule and layer; any marker fails.

source($input, $top_cell)
report("M1 to M3 spacing at short edges", $report)
deep
threads(($threads || "1").to_i)

def short_edge_rules(layer, name)
  edges = layer.edges
  long = edges.with_length(36.nm + 1.dbu, nil)
  tips = edges.with_length(0, 36.nm + 1.dbu)
  middle = edges.with_length(24.nm, 36.nm + 1.dbu)
  short = edges.with_length(0, 24.nm)
  long.space(18.nm, projection).output("#{name}.S.1", "#{name}.S.1: side to side spacing, both edges over 36 nm: 18 nm")
  tips.separation(long, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2: tip to side spacing, one edge 36 nm or less, the other over 36 nm: 25 nm")
  middle.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3: tip to tip spacing, both edges from 24 to 36 nm: 27 nm")
  short.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4: tip to tip spacing, both edges under 24 nm: 31 nm")
  middle.separation(short, 31.nm, projection).output("#{name}.S.5", "#{name}.S.5: tip to tip spacing, one edge from 24 to 36 nm, the other under 24 nm: 31 nm")
  edges.space(20.nm, euclidian, projection_limits(0, 1.dbu)).output("#{name}.S.6", "#{name}.S.6: corner to corner spacing: 20 nm")
end

short_edge_rules(input(19, 0), "M1")
short_edge_rules(input(20, 0), "M2")
short_edge_rules(input(30, 0), "M3")
