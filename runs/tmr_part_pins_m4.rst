Partition pins on one layer
===========================

The top places the south copies of the partition mirrored (``MX`` for P2, ``R180`` for P3).
With the signal pins alternating between M4 (48 nm pitch, 12 nm offset) and M6 (64 nm pitch,
16 nm offset), a copy mirrored about the x axis cannot have both layers on track at any
height, and the top's first floorplan stopped in ``place_macro``::

    [ERROR MPL-0005] Couldn't align pin u_part2/root_deadline[222] from the RightWayOnGridOnly layer M6 with the track-grid.

Fix
---

* Every signal pin is now on M4, on every second track of the east edge from y = 2.028 um,
  in the same order as before, so each bus keeps its bit order. The 297 pins reach 30.540 um,
  against about 29 um for the two-layer column.
* The die height is a whole number of M4 pitches. The core keeps its 400 rows, and the north
  margin grows by 24 nm, so the die is 132.192 x 109.104 um (2,273 pitches).
* The clock port has no driving cell in either mode, so the timing views no longer count one
  into their arcs. The views read the constraints as they stand.

Check
-----

``make tmr_part-views`` places the written abstract in a scratch block in ``R0``, ``MY``,
``MX`` and ``R180``, moves each copy by the offset of its first pin as the top does, and
queries the layer and the track of every signal pin::

    mirror check: R0 copy at y = 0.000 um, 297 signal pins, 0 off the M4 grid
    mirror check: MY copy at y = 0.000 um, 297 signal pins, 0 off the M4 grid
    mirror check: MX copy at y = 0.024 um, 297 signal pins, 0 off the M4 grid
    mirror check: R180 copy at y = 0.024 um, 297 signal pins, 0 off the M4 grid
    CHECK PASS: every signal pin on the M4 grid in R0, MY, MX and R180

``make tmr_part-check-mirror-negative`` runs the same check on a copy of the abstract with
one pin moved by 24 nm and one put on M6, and the check fails both in every orientation.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - figure, placed, ideal clocks
     - M4 and M6 pins
     - M4 pins
   * - die, um
     - 132.192 x 109.080
     - 132.192 x 109.104
   * - WNS / TNS at SS, ps
     - +37.8 / 0
     - +35.8 / 0
   * - utilization
     - 48.7%
     - 48.3%

The RTL also changed between the two runs, so the small loss in slack is not all due to the
pins. Not checked here: the top's floorplan on the new abstract, which the top's own flow runs.
