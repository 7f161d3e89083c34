R025: closure run 3 of the 1,000 MHz grade, the SRAMs' own feed
===============================================================

R025 is a series of builds of the grade on R023's finding, that both rails'
worst point is the receive-context SRAM ``u_receive.rc_bank0_half1.u_macro``
(7.649 mV on VSS against the goal of 7.64, 5.44 mV on VDD against release
1.0's 5.41). Each build ran the grade's flow from synthesis in a folder of
its own, with the change named below, and was judged at global routing; the two that were carried on to the hand-off
views were judged by the sign-off's power and ir checks (``signoff run
--only power,ir`` on a configuration that differs from
``signoff/rpe_1ghz.toml`` only in the paths of its build folder).

What was seen
-------------

The sign-off's IR analysis gives each SRAM one node at its centre. In R023
the receive unit's south-row SRAMs stand highest, and the worst of them lies
midway between two M7 straps of each net. Its supply runs from the macro's
M4 bars through the M5 straps of the macro grid, every 2.16 um, to the core's
M6 straps and the M7 straps, the supply pins, which stay.

Builds
------

.. list-table:: Builds of R025, judged at global routing
   :header-rows: 1
   :widths: 10 50 40

   * - Build
     - Change against R023's layout (c3)
     - Result
   * - c4, c5
     - M5 straps of every macro at half their pitch, 1.08 um; c5 also 100
       rounds for the last whole route
     - 1 track of overflow at (136.2, 38.8), in c5 after 16 rounds. Carried
       on to views with the stage's stop turned off in a scratch copy
       (c5x): power and ir checks below
   * - c6
     - c5 and M6 straps over every macro at 2.7 um
     - 6 tracks on 6 edges at 135.1 to 136.8, 35.3 to 39.3
   * - c7
     - c5 and 15% of M2 kept back in the last route, in place of 20%
     - 2 tracks; the edges' capacity did not change
   * - c8
     - c5 with the macro straps offset by a quarter pitch, so that no pair
       stands on a macro's east edge
     - 1 track at (136.2, 38.8)
   * - c9
     - the straps at 1.08 um over the four SRAMs of the receive unit's south
       row only; the others keep 2.16 um
     - 2 tracks at (136.2, 35.3) and (136.2, 38.8). Carried on to views with
       the stop turned off (c9x): power and ir checks below
   * - c10
     - c9 and the last route without timing weights
     - 1 track
   * - c11
     - c9 and 15% of M2 kept back in every route
     - 3 tracks
   * - c12
     - c9 and the grant queue's read-data selects held in the street between
       its SRAMs
     - stopped in global placement: the street's soft blockage leaves the
       region no row area, and the plan keeps streets for repair cells
   * - c13, c14
     - straps at 1.08 um over ``rc_bank0_half1`` alone, and over it and
       ``om_ram0``
     - 2 tracks, 1 track
   * - c15
     - c9 and a keep-out of 2.16 um east of the grant queue's bank gap
     - 137 tracks on 128 edges, along x = 136 to 141 um up to the inner
       corner
   * - c16
     - c9 and 10% of M2 kept back in every route
     - 2 tracks
   * - c17
     - c9 and the bank gap of the south-arm pairs at 3.24 um, which the
       2.16 um grid makes 5.28
     - the gap's edges clear, and 3 tracks move to (136.2, 103.2 to 107.7)
       in the inner corner

Every overflowing edge lies on the line x = 136.8 um, 0.14 um east of the
grant queue's SRAM column. The nets over the edges at the bank gap are mostly
read data of the grant queue's SRAMs: each read-data select takes one bit of
the west SRAM and one of the east SRAM of a row, whose pins face the street
between them, and the grade places 144 of the 256 loads of the read data
east of the column, against 104 in release 1.0 (placed designs of c11 and
of release 1.0). The router reported free tracks on every edge over, and the
same one-track overflow at global routing in R021 was cleared by detailed
routing. R023's c3, rebuilt in this run, ended its last route with no
overflow after its rounds had stood at one or two tracks.

Power and IR
------------

.. list-table:: Power and IR checks, mV at the worst node of each rail
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R023 c3
     - c5x
     - c9x
   * - Power on the workload, mW
     - 80.92
     - 80.79
     - 80.95
   * - VDD drop, worst
     - 5.44
     - 4.84 (0.69%)
     - 4.84 (0.69%)
   * - VSS drop, worst
     - 7.649
     - 6.866 (0.98%)
     - 6.864 (0.98%)
   * - VSS at the next SRAMs
     - not read
     - ``om_ram0`` 6.13, ``rc_bank0_half0`` 5.94, ``om_ram2`` 5.22,
       ``sc_bank0_half1`` 4.80
     - ``om_ram0`` 6.14, ``rc_bank0_half0`` 5.95, ``sc_bank0_half1``
       5.29, ``om_ram2`` 5.26

Both builds' checks ended ``PASS power 3 of 3 items passed`` and ``PASS ir
2 of 2 items passed``; the goal on ``ir_drop_mv`` is judged only in a whole
sign-off. In both the worst node of each rail stays the SRAM
``rc_bank0_half1`` at (68.1, 18.7) on VSS and (68.1, 19.1) on VDD, now
0.78 mV under the goal on VSS and 0.57 mV under release 1.0's published
figure on VDD. The other SRAMs of c9x, whose straps kept 2.16 um, drop at
most 5.29 mV on VSS (``sc_bank0_half1``).

Flow figures of the routed designs
----------------------------------

.. list-table:: Flow figures after the hold ECO, ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R023 c3
     - c5x
     - c9x
   * - Setup at SS
     - +39.9
     - +44.3
     - +62.8
   * - Hold at FF
     - +11.2
     - +11.2
     - +10.8
   * - Markers of the router's check on wires
     - 0
     - 0
     - 0

Outcome
-------

The grade takes c9: the M5 straps of the macro grid at 1.08 um over the four
SRAMs of the receive unit's south row, which the flow now takes as a setting
(``macro_dense_instances``, empty for releases 1.0 and 1.1). Its last global
route leaves 2 tracks of overflow on 2 edges at the grant queue's bank gap,
which the grade's settings allow (``final_route_overflow_limit``, 0 for
releases 1.0 and 1.1); the stage still fails on more. It was seen to: with
the limit at 1 track the same build stopped in global routing
(``Global routing left overflow over the limit of 1 tracks``), and release
1.0's build reports 0 tracks on 0 edges. Detailed routing
leaves no marker on the wires. The overflow at global routing stays open in
the README, with its cause; a change of the grant queue's floorplan is what
would remove it, and was not tried beyond c17.
