r12: compact derivative, floorplan trials at 65%
===============================================

The compact derivative (release 1.2) lays out release 1.1's function, the patched RTL synthesized from scratch at two lanes, on an outline sized for 65% starting utilization. Its settings are ``compact/config.mk`` and ``compact/macro_places.tcl``, and it runs the release's stages in ``build/compact``. This record covers the 28 placement and global-route trials that set its floorplan. Every trial ran floorplan, placement, clock tree and the global-route stage (with its repair) on 8 threads, in about six minutes, and none ran detailed routing.

Outline
-------

The floorplan stage measured 65.30% on a core of 184.680 x 123.120 um, which is exact 3:2, 3,420 sites by 456 rows. With the release's margin of 2.16 um the die is 189.000 x 127.440 um, 24,086 um2, against 29,310 um2 for release 1.x. The trials c1 to c24 ran on this outline. The derivative keeps the widest core under the locked ceiling of 24,200 um2 instead, 185.544 x 123.120 um (3,436 sites), which starts at 65.0% with an aspect of 1.507 and has a die of 189.864 x 127.440 um, 24,196 um2 (trials c25 to c28 below). The next outline of the 60-site by 8-row grid, one step larger (188.784 x 125.280 um), has a die of 25,026 um2. The target check holds 65.0% within half of what one step changes, and it fails on an outline one step larger (``make compact-check-targets-step-bad``).

First trial
-----------

The first trial kept the release's plan along the data flow with places chosen for the outline: input memories at the west edge on the centre line, scale memories at 35.5 um, the level and reconstruction pairs at 106 um with 12 um between the memories of a pair, and the snapshot memories 17 um from the east edge. Placement ran at a density of 0.70 with the release's middle-band screen at 55%.

- Placement: 10,182 um2 of movable cells, 68.5% of the rows outside the memories and halos, final overflow 0.0997.
- Clock tree: 3,749 hold buffers, 69.9% of the core after repair, setup +17.6 ps.
- Global route: 30,908 tracks over on 5,109 gcell edges after the first routes, 11 edges one track over the derated capacity at the end (10 on M6), and 9 after repair. The tightest area, (73.0, 78.7) um, was 98% of what detailed routing can fill.
- Slack on the global routes: setup +11.6 ps at SS, hold +16.8 ps at SS and +10.0 ps at FF.

The congestion map was hot along the pin edges of both scale memories and at the mouths of the channel between them, and the middle band under its screen was the coolest part of the core. Every edge left over was an M6 edge over a memory's pin edge. Above a memory M1 to M4 are blocked, so M6 is the only horizontal layer there. Two kinds of net meet at the south scale memory's pin edge (x 70.1 um, y 23 to 33 um):

- Each of the 256 write-data bits runs from one scale memory's pins to the other's, 76 um apart. Their trunks run north to south along the pin edge and step onto the pins over M6.
- The flops east of the memory that take the input memories' read data, scan links and gated clock trunks reach west over the memory on M6.

Changes
-------

Each change went into the next trial with the cause it answers. "Edges" counts the gcell edges over the derated capacity after the first routes and at the end of the stage, each one track over. Timing is at the end of the stage, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - cause
     - edges
     - setup, hold (ps)
   * - c1
     - first trial
     -
     - 11, 9
     - +11.6, +10.0
   * - c2
     - screen over the column east of the scale memories in place of the middle band
     - hot pin edges, cool middle band
     - 15, 15
     - +14.7, +10.1
   * - c3
     - middle-band screen back, M6 straps every 10.8 um in place of 5.4
     - the screened column became a hot corridor; M6 is the layer that overflows
     - 11, 5
     - +15.0, +10.1
   * - c4
     - M6 straps back, pairs at 114 um
     - room east of the scale memories for their trunks
     - 9, 5
     - +15.0, +10.0
   * - c5
     - 6 um halo on the scale memories' pin side
     - cells and hold buffers on the trunks' tracks
     - 11, 3
     - +12.5, +10.0
   * - c6
     - c5 with M6 straps every 10.8 um
     - M6
     - 4, 4
     - +17.2, +10.0
   * - c7
     - c5 with the scale memories 6 um further west
     - less logic west of the south scale memory to cross it
     - 4, 1
     - +13.4, +10.1
   * - c8
     - c7 with M6 straps every 10.8 um
     - M6
     - 3, 2
     - +23.7, +10.0
   * - c9
     - c7 with the scale memories 3 um further west again
     - as c7
     - 11, 11
     - +22.1, +10.1
   * - c10
     - c7 with the middle band's north edge at 0.66
     - tightest area at the north scale memory's read pins, just outside the band
     - 7, 1
     - +11.5, +10.0
   * - c11
     - c10 with 4 um pin halos on the pairs, 14 um between the memories of a pair
     - the leftover edge moved to the pairs' pin edges
     - 10, 2
     - +16.5, +10.1
   * - c12
     - c10 with 4 um pin halos on the east memories of the pairs only
     - as c11, keeping the gap
     - 10, 1
     - +10.5, +10.0
   * - c13
     - c12 with M6 straps every 10.8 um
     - M6
     - 9, 1
     - +11.1, +10.0
   * - c14
     - c12 with 4 um pin halos on the input memories
     - the leftover edge moved to the input memories' read pins
     - 6, 1
     - +12.1, +10.1
   * - c15
     - pin halos on every memory but the snapshot memories, pair gap 14 um, M6 every 10.8 um
     - all of the above
     - 2, 1
     - +24.5, +10.1
   * - c16
     - c15 with the release's M6 straps
     - as c15
     - 8, 8
     - +13.2, +10.0
   * - c17
     - c15 with screens at the three spots where edges kept coming back
     - see below
     - 1, 1
     - +11.3, +10.0
   * - c18
     - c16 with the same screens
     - see below
     - 0, 0
     - +28.6, +8.6
   * - c21
     - c18 with the pins in release 1.x's order
     - the pins' edge, layer and order are release 1.x's
     - 9, 3
     - +14.8, +10.0
   * - c22
     - c21 with M5 and M7 kept free of signal routing along 1.2 um of each memory's pin edge
     - two of the three edges were again M6 steps onto the scale memory's pins
     - 2, 2
     - +15.9, +10.1
   * - c23
     - c22 with the screens at 65%
     - the screened middle band stayed the coolest part of the core, the channel's mouths overflowed
     - 1, 1
     - +16.9, +10.2
   * - c24
     - c22 without the middle-band screen
     - as c23
     - 4, 4
     - +11.9, +10.1
   * - c25
     - c23 on the widest core under the ceiling, 185.544 um (65.0%)
     - one edge left, and 0.86 um of width to spare under the ceiling
     - 0, 0
     - +36.5, +10.2
   * - c26
     - c25 with the strips made once the power grid stands
     - sign-off's drop on c25 was 2.63% at a reconstruction memory, since the grid leaves out its M5 straps under a strip
     - 1, 1
     - +11.0, +10.0
   * - c27
     - c26 with a 4 um halo on the sides of the scale memories that face the channel
     - the edge left over was at the corner that the north scale memory's read-data wires turn
     - 1, 1
     - +13.9, +10.0
   * - c28
     - c26 with that halo at 3 um
     - as c27
     - 0, 0
     - +37.6, +10.0

Two changes to the router's settings were tried on the clock-tree database of c4 and left out. An M6 adjustment of 0.15 in place of the platform's 0.25 cleared the overflow, but the router then read 0.6% of the die as more than detailed routing can fill (104% at (140.2, 102.6) um), so the overflow had only moved. Region adjustments over the memories lowered the resources there instead of raising them.

From c7 on, every trial ended with one to eight edges, and small changes moved them between three spots: the channel's mouth at the north scale memory's read pins, the column beside the south input memory's read pins, and the run east of the south pair. Straps on M6 every 10.8 um added 8.5% to M6's resources but did not change the count (c6, c8, c13, c17). A screen at 55% over each of the three spots (c17, c18) keeps placement from filling them. With the release's grid, c18 ended with no edge over capacity, both after the first routes and after repair, and its tightest area was 96% of what detailed routing can fill. Committed as the derivative's own settings, c18 gave the same placed DEF (md5 9e96e870...) in its own build folder (c19).

c18 still placed the pins by the flow's own pin placement, whose order differs from release 1.x's on all three edges. ``flow/pin_order.tcl`` now places every pin ahead of the flow's pin placement, on the same edge and layer and in the same order as ``compact/pin_order.txt``, which ``flow/pin_order.py`` writes from release 1.0's placed DEF. Each edge is cut at the die's and the core's ends and at the memory spans that its pins keep clear of, and each pin takes the same share of its piece. Where a piece has too few tracks, the pins in excess move on in order: 26 of the 156 macroblock pins that stand north of the input memories in release 1.x stand south of them here. A first try of the script as a hook after the flow's pin placement (c20) changed nothing, since the flow writes its database before that hook. With the release's order the channel's mouths and the scale memory's pin edge overflowed again (c21). Keeping M5 and M7 free along the pin edges (c22), lighter screens (c23) and the wider core (c25) brought the count back to none. The strips of c25 were made with the memories, before the power grid, and the grid then left out the M5 straps under them. Sign-off's drop on c25's routed layout reached 2.63% on VDD at the south reconstruction memory, against 2% allowed, so the strips are now made once the grid stands (c26). That moved the placement, and the corner of the channel at the north scale memory's read pins overflowed again by one track, until a 3 um halo on the scale memories' channel sides left the wires room to turn it (c28).

Result
------

The derivative takes c28: a core of 185.544 x 123.120 um, input memories on the centre line, scale memories at 29.5 um, pairs at 114 um with 14 um between their memories, a 6 um pin halo on the scale memories and 4 um on the input and pair memories, a 3 um halo on the scale memories' channel sides, M5 and M7 free of signals along 1.2 um of each pin edge (made once the grid stands), the pins in release 1.x's order, the middle band screened up to 0.66 of the height and the three spots above, all at 65%, a density of 0.70, and the release's power grid.

.. list-table::
   :header-rows: 1

   * -
     - release 1.0 (r10)
     - first trial (c1)
     - c28
   * - core (um)
     - 204.444 x 136.080
     - 184.680 x 123.120
     - 185.544 x 123.120
   * - die (um2)
     - 29,310
     - 24,086
     - 24,196
   * - starting utilization
     - 53.26%
     - 65.30%
     - 65.0%
   * - gcell edges over capacity after global route
     - 31
     - 9
     - 0
   * - tightest area at global route
     -
     - 98%
     - 103%
   * - setup at SS, global route (ps)
     -
     - +11.6
     - +37.6
   * - hold at FF, global route (ps)
     -
     - +10.0
     - +10.0

The trials ran with their settings in files outside the repository, and the committed settings are c28's.

A first run of c5 put the wider halo on the west side of the scale memories, since a halo turns with its memory; it was stopped after placement and run again with the halo on the pin side.

Not checked in these trials: detailed routing, the IR drop of the grids with M6 every 10.8 um (none was kept), and the chains' shift timing, which the global-route stage times but this record does not list. c28's tightest area, at the north scale memory's south-east corner, is 103% of what detailed routing can fill, with no gcell edge over capacity.
