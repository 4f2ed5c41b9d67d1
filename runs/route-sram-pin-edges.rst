Detailed route at the SRAM pin edges
====================================

The first route to the final report (route-first) ended detailed routing with 41
violations, and the final report stopped because seven nets touched metal of
other nets. The same scripts gave the same 41 markers again in a run of its own.
By pin edge they fall as follows:

=============  ===========  =========  =======
SRAM           orientation  pin edge   markers
=============  ===========  =========  =======
u_sram_0       MY           34.874     1
u_sram_1       R0           51.594     28
u_sram_2       MY           68.314     4
u_sram_3       R0           85.034     8
=============  ===========  =========  =======

Most of them come in pairs at one pin, such as these two at u_sram_1::

    violation type: Lef58SpacingEndOfLine
            srcs: net:_02945_ net:VDD
            bbox = (51.6350, 47.6240) - (51.6420, 47.7120) on Layer M4
    violation type: Metal Spacing
            srcs: net:_02945_ inst:u_ring_buffer.u_sram_1.u_macro
            bbox = (51.6350, 47.6640) - (51.6940, 47.6880) on Layer M4

Diagnosis
---------

The seven u_sram_1 pins with markers (y = 47.676, 48.828, 51.132, 55.356, 56.508,
57.660 and 58.812 µm) and the one at u_sram_3 all lie on the centre line of one
of the macro's M4 supply rects. These rects are 0.096 µm tall and begin
0.048 µm inside the pin edge, which leaves 0.024 µm between the end of such a
pin and the rect. The macro obstructs M1 to M3 over its whole area and M4 from
0.1 µm inside the edge, but not M5. At each of these pins the router dropped a
VIA45 onto the pin from the M5 track that lies 0.018 µm inside the pin edge
(u_sram_1) or 0.034 µm inside it (u_sram_3). The via's M4 enclosure is 0.046 µm
long, so it reached 0.041 µm inside the edge, 0.007 µm from the supply rect
where 0.024 µm is needed. These eight pins carry 27 of the markers. In the
routed DEF there were eight such vias, on exactly these pins, and none at
u_sram_0 or u_sram_2.

The other 14 markers lie just outside the pin edges. Seven at u_sram_1 are M5
and M6 shorts and end-of-line markers on the M5 track at x = 51.564 µm, beside
the failing pins. Seven at u_sram_0, u_sram_2 and u_sram_3 are cut spacing
between stacked vias on V3 to V5. Both groups cleared with the fix and were not
traced further.

The power grid was ruled out in the routed layout. The core grid has no via
stack within 1.3 µm of a pin edge, because the rails end at the halo, and the
macro grid's M5 to M8 pads lie at least 0.32 µm inside the edge. A picture of
u_sram_1's pin edge (M3 to M5, 0.6 µm square around y = 47.65 µm) showed the
via on the pin at y = 47.676 µm and the M5 wire leaving it southward over the
macro.

Fix
---

flow/macros.tcl now places an M5 routing obstruction over every SRAM, from
0.037 µm to 0.1 µm inside its pin edge and over the macro's full height. An M5
wire on a track needs 0.024 µm to the obstruction, so every track whose centre
lies more than 0.001 µm inside the edge is lost. A via on any remaining track
keeps its M4 enclosure within the pin's inner end and 0.024 µm from the supply
rects. Only one M5 track per macro is given up, and it is one whose vias could
never reach a pin legally. The floorplan, the halo and the power grid are
unchanged.

Result
------

With the obstruction the detailed route closed with no violation, and the final
report and GDS were written. In the same window every pin now leaves westward
on M4 and no via lies inside the pin edge. The routed DEF has no VIA45 between
0.001 µm and 0.1 µm inside any of the four pin edges.

===================================  ===================  ===================
figure                               before               after
===================================  ===================  ===================
detailed route violations            41                   0
global route overflow                11 tracks, 11 edges  10 tracks, 9 edges
WNS at SS after global route (ps)    +11.4                +10.7
WNS at SS after route (ps)           no report            +10.6
TNS at SS after route (ps)           no report            0
hold at FF after global route (ps)   +20.0                +20.0
hold at FF after route (ps)          no report            +18.2
static IR drop VDD / VSS             1.11% / 1.06%        1.07% / 1.00%
standard cells                       30,009               30,036
===================================  ===================  ===================

The figures after route come from the flow's final report, on the typical view
of the SRAM, and are estimates like every SRAM figure. The overflowing gcell
edges are spread over the core in both runs (before among others at
x = 104 µm, y = 54 µm, after mostly at x = 63 to 80 µm, y = 24 to 39 µm), none
lies at a pin edge, and every one still has free tracks. The IR drop was computed on the routed DEF at 0.63 V with each
SRAM at 2.5 mW and the other cells at the default activity of the power report,
not at a workload's activity.

The sign-off checks routing, placement, macros and grid passed on the new
layout. Antenna is not applicable on this kit. The floorplan check passed on the
placed design (utilization 53.13%, banks MY R0 MY R0 flush north, rows beside
them at least 14 µm). DRC, LVS, the extracted timing of the sign-off command and
the IR drop at a workload's activity were not run. The other candidate fixes
(moving the core grid's stacks, placement or routing blockages in the channel,
a wider halo on the pin side) were not tried, because the markers showed vias
inside the pin edge and no crowding in the channel.
