045 The final revision in the candidate outline
===============================================

Before the outline is frozen, the final revision's netlist was placed and
routed in it with the same pins. The final RTL (``eco/final-rtl.patch``)
synthesizes to 88,524 cells and 1,258,615 um2 of logic, 5.4% more than
the base (82,820 cells, 1,194,038 um2).

The candidate was run 042's outline (die 2,880.32 x 1,751.24 um). The
floorplan read its die and its 449 signal pins from run 042's routed DEF
(``OUTLINE_DEF``) and laid the columns out in the same core. At the base's
street density of 78% the columns needed 1,727.5 um against 1,727.46 um of
usable core, so the final revision sizes its streets at 79% and the
columns spread what is left. The tail street grew from 332 to 405 um for
204,000 um2 of synthesized tail and pixel logic.

* Placement: 57.0% of the core less the macros (target about 62%), slow
  setup +0.427 ns, 2,694 hold buffers.
* Global routing: 8,845 gcell edges above the adjusted capacity by 13,331
  tracks, all with free tracks. Detailed routing: 0 violations, antennas 0.
* ECO stage: setup +0.329 ns (slow), hold +0.055 ns (fast); 1,677,836 um2
  of cells, 60.6% routed.

Routed density by street (cells over the street between its macros'
edges)::

  A1 76.1%  A2 74.1%  A3 78.0%  A4 77.3%
  B1 77.9%  B2 78.8%  B3 80.6%  B4 79.0%
  C1 71.7%  C2 60.8%  C3 72.7% (tail and pixel street)
  converter band 58.7%, channels 22.7% and 28.9%

So both revisions fit the outline, and the final revision routes in it.

The clock tree did not hold: the project's check read 0.994 ns of skew
and 2.689 ns of insertion at the slow corner (0.697 and 1.447 ns fast),
with 0.789 ns of slew at a leaf buffer's input. Placement's estimate had
put the latest register at 2.098 ns, and routing made the long nets of the
tree above the gates much slower. The next runs give those nets repeaters
(``repair_clock_nets``) before the branches are balanced.
