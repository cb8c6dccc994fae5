read_db $::env(CASE_LAYOUT)
set block [ord::get_db_block]

# A LEAF BUFFER AWAY FROM ITS SINKS
# The leaf buffer with the most sinks moves to the north-east corner of the core while its
# registers stay where they are, so their clock arrives late.
set leaf ""
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > $most} {
    set leaf $inst
    set most [llength [$net getITerms]]
  }
}
if {$leaf eq ""} { error "no leaf buffer in the clock tree" }
set core [$block getCoreArea]
$leaf setLocation [expr {[$core xMax] - 20000}] [expr {[$core yMax] - 20000}]
puts "moved [$leaf getName], on a net of $most pins"
write_db $::env(CASE_OUTPUT)
