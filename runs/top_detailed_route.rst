Top: detailed route without markers
===================================

Runs 11 to 13 route the top with the lane views of run 8, each in a folder of
its own with six threads, on the working tree that became commits a702b95
and b918f60. They stop after detailed route. Timing in these runs is not
quoted after routing: the routed reports of that flow fed the timer no
extracted wires (see runs/top_links_and_clock.rst).

Cause
-----

Run 6 ended with 12,175 markers. Sorted by place and layer, 8,376 of them
were M1 and M2 shorts between VDD or VSS and the lane obstructions at
x = 257, 441 and 452 um, one per row, and about 3,800 lay in the hub column
between y = 120 and 200 um::

    violation type: Short
        srcs: net:VDD
        bbox = (256.6080, ...) on Layer M2

The rows ended exactly on those lanes' edges, where the site grid met the
lane origin, so the rails touched the obstructions. The hub, placed at a
density of 0.55, had packed its stations against the lanes and left the
column's north-west empty.

Fixes and results
-----------------

* Run 11: rows keep 0.216 um from a lane's east and west edges, and the hub
  is placed at a density of 0.30 with routability. Detailed route ends after
  7 rounds with 771 markers, all on M5 and V5 at x = 441.07 to 441.12 um,
  beside the east edge of lanes 1 and 5.
* Run 12: unused slots are joined to their neighbours, so that only the row
  ends are tied (4,020 tied inputs on 258 tie cells instead of 8,040 on
  510). The markers grow to 12,509, 8,647 of them at x = 647 um beside
  lane 3 and lane 7, most between VDD and the lane::

      ('net:VDD inst:u_lane_3', 700), ('net:VDD inst:g_lane_7.u_lane_7', 698)

  The grid had a VDD strap on M7 at x = 646.108 to 646.652 um, 0.29 um from
  the lane's edge, and its rail vias stood on the M4 and M6 tracks of the
  lane's pins. The strap beside lane 1 (x = 441.18 um) caused the markers
  of run 11.
* Run 13: the power grid step sets the M7 offset to the value that keeps
  the straps farthest from every lane edge::

      power grid: M7 straps at offset 10.368 um, 0.916 um from the nearest lane edge

  Detailed route ends with 6 markers, all at y = 189.77 um, where the grid's
  vias on the rail just above the south lanes met the M5 access of their
  clock and scan pins. Rows now keep 0.6 um from a lane's north and south
  edges, and the later runs end with no marker.

======================  ==========  ==========  ==========  ==========
figure                  run 6       run 11      run 12      run 13
======================  ==========  ==========  ==========  ==========
router markers          12,175      771         12,509      6
global route overflow   34 edges    23 edges    27 edges    36 edges
tied lane inputs        8,040       8,040       4,020       4,020
detailed route time     23 min      61 s        30 s        19 s
======================  ==========  ==========  ==========  ==========

Not checked in these runs: timing on extracted wires, fill, GDS and the
sign-off command.
