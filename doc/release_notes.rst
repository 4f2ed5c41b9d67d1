tarawa-pnc release notes
========================

Release 1.10
------------

Release 1.10 mends a fault of the AHB-Lite slave that only four-state
simulation shows, and the SRAM clock check of RTL simulation. The hclk domain
gains three flip-flops, so every part is laid out anew and takes the ID
register again by its metal-only change on its new base layers. All four parts
build from the release commit 6ac9d15 (runs release-1.10-block,
release-1.10-compact, release-1.10-fast and release-1.10-sp).

- STATUS clear. The slave keeps a waiting flag for each STATUS bit, which
  ``hresetn`` resets with the clear toggles. A write that inverts a toggle sets
  the flag, and the next snapshot load of the configuration crossing clears it.
  In release 1.9 the flag was the toggle compared with the loaded snapshot,
  which has no reset, so in four-state simulation a STATUS write in the first
  hclk cycle after the power-up hclk reset left the toggles unknown and every
  later STATUS read returned 0x0000000X. STATUS is now known after such a write,
  which the four-state reset check makes on the synthesized and final netlists.
  Two-state behaviour is the same: clears within one round trip still act as
  one, and the rules of the interface, section hclk reset, still hold (a write
  in the first hclk cycle after an hclk reset now always inverts its toggle).
- Scan. The hclk chain has 127 flip-flops (124 in release 1.9). The eight clk
  chains are unchanged, 343 to 344 flip-flops each.
- ID. The base layers are new, so BASE is 2: the parts read 0x0000_0201
  (block), 0x0000_0202 (compact derivative), 0x0000_0203 (speed grade) and
  0x0000_0204 (single-port derivative). The ID's term takes six spare cells
  (nine on the speed grade) and touches 14, 13, 20 and 16 nets.
- SRAM clock check. The check is in the simulation code of the two-port SRAM
  wrapper (``rtl/tarawa_sram.v``, left out of synthesis) and watches the
  model's ``rclk`` and ``wclk``. A rise while ``clk`` is low is an error at
  once. A rise while ``clk`` is high must be that pin's only rise in the clk
  cycle and come in the time step of the clk rise, which is judged at the next
  fall of ``clk`` or at the end of the simulation. No period is learned. The
  check sits in the wrapper because the sign-off command reads the SRAM model
  alone and keeps the testbench out of the design. The model itself now checks
  nothing, with the same ports and behaviour. Release 1.9's check, in the model,
  learned a period from the pins and forgot it after a rise off its own pin's
  grid, so after a change of period (scan shift at 10 ns, then functional
  traffic) sparse gated pulses could stop a legal simulation, and it took a
  stray rise for a change of period and reported nothing. The ``hclk_reset``
  run now ends with such a sequence, which release 1.9's model stops at 941 ps
  and at 888 ps (run sram-scan-1.9).
- Speed grade. On the new base layers the recovery at global route took back
  every step, which mixes sizing, buffering and threshold swaps, and left 34.3%
  of the cells SLVT against the limit of 28% (run fast-vt-1.10). The grade now
  runs a pass of threshold swaps alone first, with the same 2 ps of setup
  margin, and the usual recovery after it. In run release-1.10-fast the swaps
  turned 2,092 cells to LVT, the recovery changed no cell, and the share is
  27.0% (27.9% without the spares).
- Single-port derivative. The SRAM clock trim after the clock tree now puts a
  BUFx4f ahead of the tree buffer of any SRAM clock pin that arrives before the
  earliest flip-flop (run sp-clock-1.10). Three pins took one, and the four
  pins arrive at 173.9 to 177.3 ps at SS against flip-flops at 166.8 to
  184.4 ps. The other parts have no such pin.
- Views. The abstracts are release 1.9's, byte for byte (md5 ``885c82eb…``
  for the block, the speed grade and the single-port derivative, and
  ``b7377a33…`` for the compact derivative), so a chip's floorplan and its
  routing to the pins stay. The GDS, SPEF, Liberty files, netlist, SDCs, scan
  chains, spare map and manifest are built from the new layouts.

Known limitations of 1.10, beyond those of 1.9:

- The SRAM clock check runs in RTL simulation only, since the netlists have no
  wrapper. It needs zero-delay clocks, in which a clock pin rises in the same
  time step as ``clk``, and it cannot see a missing pulse or one a whole cycle
  late. The single-port wrapper has no clock check, only its one-access rule.
- The sign-off DRC draws 36 of the 96 windows, and the new layouts were
  checked in its default draw alone. That draw holds wholly 1 of the block's
  14 nets that the ID change touched, none of the compact derivative's 13, 1
  of the speed grade's 20 and 6 of the single-port derivative's 16
  (``runs/drc_nets.py``), and 3 of the single-port derivative's 35 changed
  strap ends (``runs/drc_windows.py``). The rest of each layout was checked
  only in the windows drawn.
- The speed grade's worst setup slack is +12.5 ps, at which not every spare
  fits even at 3 µm, so a change on its critical paths needs a nearer or
  stronger spare or a gate moved off the path (specification, section Spare
  cells). Its SLVT share without the spares is 25 cells under the limit.
- The locked reference model's part table gives release 1.8's words
  (BASE_REVISION 0). The ID check holds the testbench's table and the design
  files to the words of release 1.10.

Release 1.9
-----------

Release 1.9 mends two faults seen at the ports and one in the scan timing, and
lays every part out anew from the mended RTL and constraints, with the ID
register added again by its metal-only change. All four parts build from the
release commit 657343b (runs release-1.9-block, release-1.9-compact,
release-1.9-fast and release-1.9-sp).

- Guard sequence. The guard interval is the standard's Ga64, the recursion of
  IEEE Std 802.11ad-2012, section 21.11, read backwards as that section
  defines it. The parts of earlier releases correlated with its time reverse,
  so a stream carrying the standard's guard intervals gave them no estimate
  (PHASE[31:16] read 18182 whatever the channel's phase), and the loop and w
  took the reversed sequence as the known decisions of guard beats. An
  equalizer that sends the standard's sequence needs a part of release 1.9.
- STATUS clear. Two clears of one STATUS bit within a handshake round trip
  (data phases one or two hclk cycles apart) cancelled each other in earlier
  releases, and the bit stayed set. Now a clear written while an earlier clear
  of the same bit waits for a snapshot load joins it, and the bit reads clear
  within 77 clk cycles (81 on the speed grade). The interface's section hclk
  reset states what an hclk reset does to the bits and to a clear written just
  before it.
- Scan timing. In shift and capture both clocks are in phase, so the crossings
  between clk and hclk are timed for hold in mode shift, in the sign-off and
  in the hand-off SDC. Release 1.8's shift constraints left them out, and on
  its parts that hold missed by 31.7 to 41.4 ps at FF on 24 paths from hclk to
  clk (runs shift-hold-1.8-block, -compact, -fast and -sp). The flow now
  repairs it on every part. No capture rule is added: clk and hclk may be
  pulsed in one capture cycle.
- ID. The base layers are new, so BASE is 1: the parts read 0x0000_0101
  (block), 0x0000_0102 (compact derivative), 0x0000_0103 (speed grade) and
  0x0000_0104 (single-port derivative). The ID's term takes six spare cells
  (nine on the speed grade) and touches 14 nets (20 on the speed grade).
- Layout. Every part has new base layers from its own run, with the same
  floorplan, pins, abstract and supply grid. The recovery of setup slack for
  power at global route, the speed grade's since 1.5, now runs on every part,
  and the speed grade's keeps 2 ps of margin in place of 10, since the new
  block left 28.3% of its cells SLVT without the recovery and the speed grade
  33.2% with a margin of 10 ps (run slvt-1.9). The README gives each part's
  figures.
- Views. The abstracts are release 1.8's, byte for byte, so a chip's floorplan
  and its routing to the pins stay. Every other view is new: the GDS, SPEF,
  Liberty files, netlist, both SDCs, the scan chains' order, the spare map and
  the manifest. The shift-mode SDC no longer takes the crossings between clk
  and hclk out of hold.
- The SRAM simulation model's clock check takes a rise off its own pin's grid
  as a change of period and learns the period again, where release 1.8's
  stopped the simulation. The testbench's scan at 10 ns and its clk-reset
  cadence pass with it, and a port clocked on the wrong edge is still reported.

Known limitations of 1.9, beyond those of 1.8:

- The locked reference model's part table gives release 1.8's words
  (BASE_REVISION 0). The ID check holds it to the specification's words of
  release 1.8, and the testbench's table and the design files to those of
  release 1.9.
- A clear written after the last snapshot load before an hclk reset is lost
  where its write set the bit's clear toggle to one (interface, section hclk
  reset).
- The speed grade's recovery leaves 2 ps of setup margin, so a later spare
  change on its near-critical paths has less slack to spend.
- The sign-off DRC draws 36 of the 96 windows. With ten more draws (seeds 1
  to 10), all passing, every net of the ID change lay wholly in drawn windows
  on every part, and 11 of the single-port derivative's 35 changed strap ends
  (run record "Release 1.9"). The rest of each new layout was checked only in
  the windows drawn.

Release 1.8
-----------

Release 1.8 adds the read-only register ID at 0x18 to all four parts, so that
software can tell which part is fitted and which metal revision it carries. The
parts read 0x0000_0001 (block), 0x0000_0002 (compact derivative), 0x0000_0003
(speed grade) and 0x0000_0004 (single-port derivative), and a part of an earlier
release reads zero there. Only a part that reads 3 may run ``clk`` at 1.125 GHz.
The change is metal-only, through the spare cells placed in release 1.3: each
part's layout of release 1.7 keeps its base layers, cells, clock tree, pins,
outline and supply wiring. All four parts build from the release commit b7e5ef0
(runs release-1.8-block, release-1.8-compact, release-1.8-fast and
release-1.8-sp).

- The register: bits 3:0 PART, 7:4 METAL (0 for this release's metal layers),
  11:8 BASE (0 for the base layers of releases 1.3 to 1.6). It is a constant
  and ignores writes; 0x1C and 0x20 to 0xFC still read zero and ignore writes.
  The interface description gives the register and the slave's answers around
  it, and the specification's section Identification its encoding and the
  spares that each set bit costs.
- The released RTL stays in ``rtl/``. The RTL change is
  ``eco/id_register.patch``, which ``make id-rtl`` applies to a copy of the
  AHB-Lite slave. Each part's design file of this release
  (``design_id.json``, ``design_compact_id.json``, ``design_fast_id.json``,
  ``design_sp_id.json``) names that copy and gives the part's code and metal
  revision as defines, and its bench settings the part's name.
- ``make id-eco`` checks that the start's final DEF is the release's, synthesizes
  the ID's read term with the layout's spare kinds alone, and
  ``eco/id_register.tcl`` binds its gates to free spares that the spare plan's
  distances do not need, lifts their inputs from the ties, moves each changed
  port buffer's input onto the term and routes the touched nets again on M2 to
  M7. The block, the compact derivative and the single-port derivative take
  three spares (a NOR2x2, an AOI21x1 and an INVx2), the speed grade six. The
  lists are in ``flow/spares_used_<part>.txt``.
- Each part has its own sign-off configuration (``signoff/<part>_id.toml``) with
  a frozen table on its 1.7 layout that keeps ports, clock tree, placement, base
  layers, pins, pin order, outline and the supply layers V7 to M9, and goals of
  no cell added, removed, resized or moved and no net rerouted beyond those that
  the change touches (8, 8, 14 and 9). The equivalence and RTL checks hold each
  final netlist to the new RTL with the part's code.
- Timing, power and the static drop round to the figures of release 1.7 on
  every part. The changed ``hrdata`` ports lost up to 92 ps of their 2 ns of
  setup slack at SS and gained hold (run record "Release 1.8").
- The abstracts are the released ones, byte for byte. Of the other views, the
  GDS, SPEF, Liberty files, netlist, manifest and spare map change; the spare
  map gives the taken spares' inputs on their new drivers. The SDCs of the
  compact derivative, the speed grade and the single-port derivative name
  another register as the reference pin of their port delays, with the same
  delays, since the new SPEF moved the clock arrivals slightly.
- The testbench reads ID in every run but the workload, after resets and in
  traffic, writes it, and writes and reads 0x1C and every word from 0x20 to
  0xFC, holding the other registers unchanged. Without a part name it holds 0x18
  to zero, as the released RTL reads. A decode mutant and a wrong part code are
  each seen to fail (sign-off faults).

Known limitations of 1.8, beyond those of 1.7:

- The sign-off DRC draws 36 of the 96 windows. Draws with seeds 1 to 5, and on
  the speed grade and the single-port derivative 6 to 10 as well, all passing,
  held every window of every changed net with the release runs' draws (run
  record "Release 1.8"). The rest of each layout was checked only in the windows
  drawn.
- The spares taken lie beside the register unit, where a later change finds one
  NOR2x2 and one AOI21x1 (block) or OAI21x1 (speed grade) fewer; the spare plan's
  distances still hold on every part.
- The testbench takes the part's name (``TARAWA_BENCH_PART``) and the RTL its
  code (``TARAWA_PART_CODE``) from one design file. So, at the release commit, a
  design file that named the wrong part and gave that part's code passed its
  runs, and the wrong-part faults change only the code. The part table is kept
  in both the testbench and the model, and at the release commit nothing
  compared the two. Both are closed by a check added after the release (below).
- Few of the testbench's ID reads fall in the reset windows. In the eleven runs
  other than the workload, the testbench reads ID 1,682 times. Of these, 18 fall
  inside a clk reset (17 in ``overlap_reset``, 1 in ``saturate``), and 1 has its
  address phase in the first hclk cycle after ``hresetn`` rises (in
  ``hclk_reset``). These counts come from the sign-off runs release-1.8-block,
  release-1.8-compact, release-1.8-fast and release-1.8-sp, which gave the same
  counts. This is still open.
- The spare maps of this release list no outputs. Their header says "outputs are
  left open", which is not true of the taken spares. On the block, for example,
  ``spare_28_inv_1`` drives the buffer of ``hrdata[0]``. The header also names a
  tie cell as each input's driver, though the inputs column gives the taken
  spares' new drivers.

The checks, the documents and the spare map's generator were changed after
release 1.8. No layout, netlist or constraint of any part changed. The views of
release 1.8 stay as ``make views`` wrote them at b7e5ef0.

- The spare map's generator gives each spare's outputs: open for a free spare,
  and for a spare that a change has taken, the net and pins that each output
  drives. The header names the change and lists the spares it took. The views
  check holds the outputs to the final DEF, and ``make views-fault`` requires it
  to fail on a map that calls a taken spare's output open. The corrected map
  first appears in views built from commit a814b78. Views built again from a
  release 1.8 layout at a later commit therefore have another spare map and
  manifest than the release's. The views check of these commits fails on the
  release's maps, and passed on the maps written again from the four release
  layouts (run record "Spare map of release 1.8").
- ``signoff/check_part_id.py`` (commit c4b1c4b) holds each part's design file of
  release 1.8 to the part that OUTLINE, GRADE and SRAM select. It checks the
  code, the metal revision, the part named to the testbench, the flow
  configuration, the SRAM and the sign-off configuration's design file against
  the specification's section Identification. It also holds BASE in the RTL and
  both part tables, the testbench's and the model's, to that section. From
  commit 7625533 it also requires the design file to name the testbench, the
  model and the patched slave that it reads, and each table to set each part
  once. The
  synthesis of the ID waits on it, and CI runs it on the four parts. CI's step
  ``ci-part-id-faults`` requires it to fail on the block's design file naming
  the compact derivative with code 2, and on each table with one wrong code.
- Up to commit 95fa4b3, CI's ID testbench steps of the compact derivative, the
  speed grade and the single-port derivative ran the sign-off command's lock
  check alone, because the Makefile split their list of checks at its commas. The
  README had said that CI runs each part's testbench on its RTL of release 1.8.
  Since 95fa4b3 those steps run the design and testbench checks as well, and all
  three pass. The release runs of 1.8 ran every part's testbench in full (runs
  release-1.8-compact, release-1.8-fast and release-1.8-sp).
- ``runs/view_identity.py`` is the comparison behind the run record "View
  identity", committed for the first time. The first comparison's script was not
  kept. Run again on every pair of the record, it found the record's table again
  (run view-identity-2). It fails on a view that differs in more than its write
  dates, as on the spare map above (runs spare-map-block to spare-map-sp).

Release 1.7
-----------

Release 1.7 makes the single-port derivative's supply pins the block's, so that
it drops into the block's place pin shape for pin shape, supply pins included.
Release 1.6 left 35 of its 54 VSS pin shapes on M9 ending 0.031 µm from the
block's at the north end, which the drop-in check allowed for that part alone.
The change is a metal-only ECO on the derivative's routed database of release
1.6, which stays the base of the part and still builds from the release commit
8ef071b (``make release SRAM=sp``, run release-1.7-sp). The
block of release 1.3, the compact derivative of 1.4 and the speed grade of 1.5
are unchanged, with the same final DEFs.

- Cause: where the top row's VSS rail runs under a VSS strap, the grid's via
  stack on it carries a V8 cut whose M9 end enclosure reaches y 77.800 µm, and
  the strap is drawn over it; elsewhere the strap ends at the grid's edge,
  77.769 µm. The macros cut the top rail in other places than the block's
  register files do. The specification's section Single-port SRAMs gives the
  cause and the plan, which an independent review worked through (design
  review, rows S7-1 to S7-6).
- ``eco/supply_pins.tcl`` gives each M9 strap the ends of the block's abstract's
  pin shape: 25 VSS straps are lengthened on M9, and 10 are shortened, with the
  M8-to-M9 vias at the top rail under them removed (40 V8 cuts). ``make
  supply-eco SRAM=sp`` writes the result as its own flow variant through the
  final report and GDS, and ``make signoff``, ``make views`` and ``make
  release`` take it for the part.
- ``signoff/tarawa_pnc_sp_eco.toml`` signs it off with the derivative's limits,
  a frozen table on the 1.6 layout and goals of no cell added, removed, resized
  or moved. No cell, signal wire or clock wire changed, and timing, power and
  the static drop are those of release 1.6 (run sp-eco-1): setup +31.1 ps at SS,
  hold +6.8 ps at FF, 27.24 mW, 0.229%.
- The derivative's abstract is now the block's, byte for byte. The drop-in
  check allows no difference any more: it lists every shape that differs and
  fails on the 1.6 abstract with the 35 VSS shapes.
- ``make check-sram-port SRAM=sp`` runs all twelve testbench runs on the
  derivative's RTL, the reset runs included, and each run ends at the wrapper's
  first error. Release 1.6 ran one, in which the simulator printed the error on
  every colliding edge and ran on to the end, where its notes said that the
  wrapper stops the run.
- The README is in its short form, with one target table for the four parts;
  the parts' full tables and pictures are in the integration notes, section
  Parts.

Known limitations of 1.7, beyond those of 1.6:

- Each channel's top VSS rail joins M9 through 5 of its 10 stacks. The worst VSS
  drop in the west channel's top row rose from 0.148 mV to 0.696 mV (run
  sp-eco-1), under the die's worst of 1.603 mV, which is unchanged.
- The sign-off command's DRC samples 36 of the 96 windows. Nine draws held 11
  of the 35 changed strap ends (run record "Release 1.7"), and the other 24
  were not checked by the deck.

The documents were corrected after release 1.7, with no file of any part
changed:

- The GDS and the SPEF of every part hold their write dates, so their md5s
  change at every build. The integration notes' section Views gives each part's
  final DEF md5 of its release run as its reproducible identity.
- Port skews at the port registers now name their mode. The block's is 8.2 ps
  at SS in mode func and 8.6 ps in the sign-off report's summary, which is the
  worst over both modes (run release-1.3). The other parts' tables give their
  func figures.
- The block's utilization at the floorplan is 53.50% (run release-1.3). The
  documents had carried over release 1.2's 53.51%. The block's static drop is
  0.18% on VDD and 0.19% on VSS.
- The specification's SRAM path table gives the block's ``we_in`` slack,
  +533.0 ps, in place of its ``ren_in`` figure.

Release 1.6
-----------

Release 1.6 adds a derivative of ``tarawa_pnc`` with four single-port
``fakeram7_128x64`` SRAMs in place of the two-port ``fakeregfile_128x64``
register files, for a chip whose memory set has no two-port macro of this size.
Its function, ports, pin order, latency, throughput, outline, pin positions and
targets are the block's, and it drops into the block's place. The block of
release 1.3, the derivative of release 1.4 and the speed grade of release 1.5
stay as they were: built from the 1.6 commit, their final DEFs are those of
their releases, byte for byte.

- The ring buffer never reads and writes one bank on the same edge, so the
  derivative's SRAM wrapper (``rtl/single_port/tarawa_sram.v``) merges the two
  ports: ``ce_in`` is the read or the write select, ``we_in`` the write select
  and ``addr_in`` the write row when the bank is written. Each macro has one
  clock gate, enabled by ``ce_in``. Every other RTL file is the block's, and the
  locked testbench passes unchanged on it. In simulation the wrapper stops on a
  bank read and written on one edge outside scan shift (``make
  check-sram-port SRAM=sp``); a fault with D = 100 trips it.
- The specification's section Single-port SRAMs gives the plan: the macros in
  the block's row at the north edge, the outer ones against the core's edges,
  since the wider macros leave no room for rows of 14 µm beside them, with
  channels of 22.99 µm; 57% at the floorplan; the block's straps and supply
  pins. An independent review (design review, rows S6-1 to S6-10) worked the
  plan and the access rule through, and the plan now gives the trial's risks.
- ``make ... SRAM=sp`` builds it in ``build/tarawa_pnc_sp`` from its own
  netlist; it signs off with ``signoff/tarawa_pnc_sp.toml``. It met every target
  in its first build from the committed scripts (run sp-1, signed off in run
  sp-record): setup +31.1 ps at SS, hold +6.8 ps at FF, 27.24 mW, a drop of
  0.23%, SLVT 25.1% and 25.9%, 47 spare clusters. The run record "Release 1.6"
  compares it with the block.
- Its hand-off views are in ``build/tarawa_pnc_sp/views``, with the Liberty and
  SDCs of its own netlist. ``make check-dropin SRAM=sp`` holds its LEF to the
  block's; 35 VSS strap ends lie 0.031 µm from the block's, which the check
  allows for this part and prints.

Changes that serve every part:

- The constraints, the flow's scripts and the project's checks find the SRAMs
  by query (the memory instances, the LEF's block class, the Liberty memory
  group), so that each serves either macro. The grid takes its strap phase from
  SRAM2's west edge, and the strap pitch is a setting.
- The sign-off configurations name their own RTL file list and SRAM; the shared
  part no longer does.
- The views check resolves the constraints' SRAM query when it compares
  derates; without that it failed on the block's and the grade's views.

Known limitations of 1.6, beyond those of 1.5:

- The single-port rule is checked in RTL simulation; in the netlists it rests
  on the equivalence with the RTL. The SRAM model makes read data unknown after
  a write, which the kit's Liberty view leaves undefined.
- One mutant in the new wrapper (bank 0's read select stuck at 1 in ``ce_in``)
  was set aside by the sign-off command's rule; the SRAM gate check catches its
  effect on a netlist.
- The derivative's SLVT share was 3.4 points lower in the committed build (run
  sp-1) than in a trial with uncommitted scripts (run sp-trial), for a cause not
  isolated. Every later build of the committed scripts repeated run sp-1.

Release 1.5
-----------

Release 1.5 adds a speed grade of ``tarawa_pnc``: the block's RTL, function,
ports, pin order, SRAMs, outline and pin positions, closed with ``clk`` at
888 ps (1.125 GHz), signed off by run release-1.5-fast. It drops into the
block's place: its abstract LEF is the block's, byte for byte. Every other target
is the block's. The block of release 1.3 and the derivative of release 1.4 stay
as they were: built from the 1.5 commit, their final DEFs are those of 1.3
and 1.4, byte for byte (runs release-1.5-block and release-1.5-compact).

- The specification's section Speed grade derives the plan from the 1.3 layout
  retimed at 888 ps by the sign-off timer (run grade-retime). There 79
  endpoints miss setup at SS, by -18.5 ps at worst, all in the datapath's
  arithmetic. The SLVT share without the spares has 302 cells of headroom, and
  power at 0.888 ns is 28.35 mW. An independent review of the derivation (design review, rows G-1 to G-7)
  added the clock tree's on-chip variation as a cause and the spare shares on
  the grade's own layout.
- ``make ... GRADE=fast`` synthesizes the grade's own netlist at 888 ps and
  builds it with the block's flow configuration and one setting of its own, a
  recovery pass at global route (``flow/recover_vt.tcl``) that gives the slack
  above the 10 ps setup margin back for LVT cells. Without it the grade met
  timing but its SLVT share without the spares was 31.7% (run grade-trial). It
  signs off with ``signoff/tarawa_pnc_fast.toml``, whose power workload runs at
  0.888 ns.
- The grade met every target in its first attempt: setup +21.0 ps at SS, hold
  +7.8 ps at FF, 28.32 mW, a drop of 0.19%, SLVT 26.3% of the placed logic cells
  and 27.2% without the spares, 53 spare clusters. The run record "Release 1.5"
  compares it with the block.
- Its hand-off views are in ``build/tarawa_pnc_fast/views``, with SDCs at
  888 ps. ``make check-dropin`` holds its LEF to the block's: size, every pin's
  name, layer and shapes, and the supply pins.

Changes that serve every part:

- The constraints take ``clk``'s period, and the bound on the crossings, from
  the part (``TARAWA_CLK_PERIOD_PS``), which the make file and each sign-off
  configuration set. The modes moved into each part's sign-off configuration.
- Review finding R-6: each part's manifest names the part and gives the md5 of
  every view, and the views check holds both. The integration notes say how to
  tell the parts apart; the cell is ``tarawa_pnc`` in all three.
- The SRAM gate check tells buffers and inverters by their Liberty function; it
  had taken a ``CKINVDCx20`` on the ``scan_en`` tree for logic.

At commits 2caca9f (release 1.4) and 757dc88 (release 1.3) the sign-off
command's lock check now fails beside the lock, since the lock holds the speed
grade's limits file, which those commits lack.

Known limitations of the speed grade, beyond those of the block:

- Its worst setup slack is +21.0 ps, against the block's +34.5 ps, so a change on
  the spare cells along its most critical paths must take a spare within about
  3 µm; 98.5% of the ``clk`` endpoints have the slack that a spare at 11 µm
  needs and 97.3% that of 15 µm.
- The recovery pass rebuilds small cones of logic (189 in run spin-1.5-fast),
  which the equivalence of the final netlist with the RTL covers.
- Its SLVT share without the spares is 27.2%, about 200 cells under the 28%
  limit.
- ``hclk`` stays at 5 ns, so the crossing bounds that the interface counts in
  clk cycles take one to four cycles more at 888 ps (write to the clk copy 31,
  snapshot age 50, ready after ``hresetn`` 16); the interface gives them. The
  sign-off command runs the testbench at 941 ps, and the testbench counts the
  block's bounds; ``make bench-period GRADE=fast`` ran its twelve runs at
  888 ps, all passing (run bench-888).

Release 1.4
-----------

Release 1.4 adds ``tarawa_pnc`` in a compact outline, an area-recovery
derivative of the block, signed off by run release-1.4-compact on commit 2caca9f.
It has the block's RTL, function, ports, pin order, SRAMs, constraints and
spare-cell plan in a 3:2 die of 113.40 x 75.60 µm, 8,573.0 µm², 89.5% of the
block's 9,580.8 µm². The block of release 1.3 stays as it was: built from the
same commit (run release-1.4-block), its final DEF is that of 1.3, byte for
byte, and it was signed off again.

- The specification's section Compact outline derives the floorplan from the 1.3
  figures: the die and core, about 60% used at the floorplan and 65% at the end,
  the SRAM row and channels as in the block, the slice columns at the south
  edge's planned 1.007 µm pin pitch, the grid's pitches against the drop limit,
  the routing demand and about 50 spare clusters. An independent review of the
  derivation (design review, rows C-1 to C-13) corrected its routing and drop
  scaling and added a pass mark for the most crowded region and a check of the
  wiring at the SRAM pin edges.
- ``make ... OUTLINE=compact`` builds the derivative from the block's
  synthesized netlist with ``flow/config_compact.mk`` into a build folder of its
  own, and signs it off with ``signoff/tarawa_pnc_compact.toml``, which
  includes the derivative's locked limits and adds its goals: a die of at most
  8,622.7 µm² and at most 29.0 mW. No flow script changed; the floorplan, pin,
  grid, slice and spare scripts take the outline from the database.
- The derivative meets every target with the block's flow settings: setup
  +36.2 ps at SS, hold +6.9 ps at FF, 27.20 mW, a drop of 0.19%, SLVT 22.0% of
  the placed logic cells and 22.7% without the spares, 51 spare clusters. The
  run record "Release 1.4" compares it with the block.
- Its hand-off views are in ``build/tarawa_pnc_compact/views``. The cell is
  ``tarawa_pnc`` in both outlines, so a chip takes one of them.

Changes that serve both outlines:

- The SLVT check holds the share over all placed logic cells and over the
  function's own cells without the spares, both to 28% (review finding R-5).
  The specification's section Power states the denominator.
- ``make signoff`` also proves the final netlist equivalent to the RTL
  (``make equivalence-final``), and ``make check-sram-access`` measures the
  wiring at the SRAM pin edges.
- The sign-off configuration's design part moved to
  ``signoff/tarawa_pnc.common.toml``, which both configurations include.

The sign-off command's RTL check carries three notes that earlier releases did
not list (review finding R-4):

- "not a full proof": 474 of its 9,300 compare points on the block (493 on the
  derivative), all of them next states of registers in the products, sums and
  CORDIC steps of the datapath, rest on 64 random runs of 20,000 cycles, since
  the check's proof ran out of time on them. The project's equivalence check
  proves the final netlist equal to the RTL at the outputs and SRAM pins, with
  the registers free, so these registers' next states stay an open limit (the
  README's limits of the checks).
- "compared only with scan_en = 0" and the nine scan outputs not compared: both
  equivalence checks hold ``scan_en`` low and leave out the scan outputs, which
  the RTL ties low; the scan path is tested by the scan shift simulation alone.

At commit 757dc88, release 1.3, the sign-off command's lock check now fails
beside the lock, since the lock holds the derivative's limits file, which that
commit lacks. The block's layout at 757dc88 and at 2caca9f is the same.

Known limitations of the derivative, beyond those of the block:

- The band between the output lane's last slice stage and the SRAM row is
  5.8 µm tall, against 11.8 µm in the block, and its region south of SRAM1 and
  SRAM2 is the most crowded at global route (93%).
- The derivative has 51 M9 supply pins a rail, against the block's 54, and a
  pin pitch of 1.008 µm on average on the south edge, against 1.070 µm (run
  release-1.4-compact), so the equalizer and the demapper must follow the
  derivative's LEF.

Release 1.3
-----------

Release 1.3 is the ``tarawa_pnc`` hard macro at commit 757dc88, signed off by
run release-1.3. It adds spare cells to the base layers and times ``scan_en`` in
the shift mode. The function, ports, pins, pin order, outline, SRAM placement
and slices are those of release 1.2, and the layout was built again from
synthesis on the same floorplan.

- 53 clusters of spare cells, each of two scan flip-flops, a clock gate, four
  inverters, a buffer, NAND2, NOR2, AOI21, OAI21, XOR2 and XNOR2 gates, two AO22
  and a tie-low cell, are placed and fixed before global placement. They lie
  within 11 µm of every register near the datapath slices and the tracking loop
  and within 15 µm elsewhere, and take 3.3% of the placed cells. Every input is
  tied, every output open, and no spare is on a chain or a clock tree. The
  specification's section Spare cells gives the plan, which a review changed
  before the flow (design review, rows S-1 to S-9), and the hand-off views add
  ``tarawa_pnc_spares.txt``, the spare-cell map.
- The shift-mode constraints leave ``scan_en`` free, so its tree into every scan
  enable and clock gate is timed at SS and FF with the 3 ns budget, and the
  interface states that budget.
- The flow upsizes an SRAM clock gate whose pin arrives late among the
  flip-flops, and repairs setup to a margin of 10 ps, which the spare distances
  assume.

``make release`` from a clean checkout rebuilt the layout to GDS, and the
sign-off command gave SIGNOFF PASS with its release bars and nothing pending.
The project's own checks passed on the final layout, among them the new spare
check, and ``make views`` built and checked the hand-off views, the spare-cell
map among them. The run record "Release 1.3" gives the figures against release
1.2. The commit that records the run changes only documents and run records,
which the build does not read.

An integrator holding 1.2 must replace every hand-off view, since the
placement, the clock tree, the scan chains and the timing are new, and must
drive ``scan_en`` within its shift budget. The integration notes, sections
Changes in release 1.3 and Spare cells, give what moved and how a metal-only
change would use the spares, a method not yet run on this block.

Commit 3b0fa2d, named as a change of the tools folder, also removed the 1.1
ECO's configuration, patch, edit list and fault patch, which are at commit
2a96212, and added the 1.1 test cases to tests/cases.

Known limitations, beyond those of 1.0 to 1.2 that still stand:

- A change on a spare needs setup slack on its path: from a scan flip-flop,
  38.0 ps for a spare 11 µm away and 46.6 ps for one 15 µm away. At the worst
  slack of +34.5 ps every kind fits only within 9 µm (specification, section
  Spare cells).
- A register added to a lane cannot use a spare and keep the slice check.
- The metal-only method has not been run on this block.
- The SLVT share rose to 26.0% of the placed cells, 26.9% without the spares
  (limit 28%), with setup repaired to a margin of 10 ps.

Release 1.2
-----------

Release 1.2 is the ``tarawa_pnc`` hard macro at commit 1187f6d, signed off by
run release-1.2. It recovers power with the function, ports, pins, pin order,
outline and slices of release 1.1 unchanged. Each SRAM's read and write clock
runs through a clock gate of its own, enabled by the bank select of that port,
so six of the eight SRAM clock pins rest on every edge. The phase interpolator's
KP, KI and STEP delay lines are clocked only on the nine edges after a load of
the settings. The block takes 27.14 mW on the sign-off workload, against
44.46 mW in release 1.1, and the goal was 29.0 mW.

The 1.1 sources, which 1.1 kept as a patch, are now the sources on main, and the
layout was built again from synthesis on the same floorplan, pins and slices.
``make release`` from a clean checkout rebuilt it to GDS, and the sign-off command
gave SIGNOFF PASS with its release bars and nothing pending. The project's own
checks passed on the final layout, among them two new ones: every SRAM clock pin
is behind its own gate, enabled by its port's select, and arrives within the
flip-flops' clock arrivals. ``make views`` built and checked the hand-off views.
The run record "Release 1.2" gives its figures. The commit that records the run
changes only documents and run records, which the build does not read. Releases
1.0 and 1.1 build from commit 2a96212.

Nothing changed at the ports. An integrator holding 1.1 must replace every
hand-off view, since the placement, the clock tree, the scan chains and the
timing are new. The integration notes, section Changes in release 1.2, give the
figures that moved.

Known limitations, beyond those of 1.0 and 1.1 that still stand:

- In the sign-off draw of mutants, one of the 30 drawn over all modules survives:
  the settings delay lines clocked on every edge, which no port can show (design
  review, row V-4).
- A gate held open on an SRAM clock changes only power, and the testbench cannot
  see it. The project's SRAM gate check and four-state reset check catch it
  (design review, row P-1).
- ``scan_en`` is timed in neither sign-off mode, and must be settled one clk
  period around the capture edge (interface description, section Scan).
- The SLVT share rose to 25.5% (limit 28%) as timing repair placed more SLVT
  cells on a new placement of the same paths.

Release 1.1
-----------

Release 1.1 is a functional ECO of release 1.0 at commit 14971a6, signed off by
run release-1.1. It changes the configuration and readback handshakes so that
overlapping clk and hclk resets no longer hand over a snapshot from before a
reset, which removes the two timings that 1.0 listed under its known limitations.
The integration notes, section Changes in release 1.1, give what changed at the
ports.

The released RTL, testbench and flow scripts are those of 1.0, and ``make``
still builds the 1.0 layout from them. The change is a patch in ``eco/`` that
``make eco`` applies to a copy of the sources under ``build/``. The copy is
synthesized again, and ``eco/eco.tcl`` edits the routed 1.0 database by the cones
that differ between the two synthesized netlists, legalizes the new cells in free
sites, puts the new registers into the scan chains, routes the touched nets and
writes the layout as the flow variant ``eco``. ``make release`` from a clean
checkout rebuilt both layouts, and the sign-off command gave SIGNOFF PASS with its
release bars for ``signoff/tarawa_pnc.toml`` and for
``signoff/tarawa_pnc_eco.toml``, with nothing pending. The project's own checks
passed on both layouts, and ``make views`` built and checked the hand-off views
of the 1.1 layout. The run is recorded in runs/release-1.1.rst. The commit that
records it changes only documents and run records, which the build does not
read.

The hand-off files are those of 1.0, made from the 1.1 layout. The known
limitations of 1.0 stand, but for the two timings of overlapping resets and the
hold slack, which is now as given below.

- Hold slack at FF is 6.6 ps. The port budgets are set from the register nearest
  the mean clock arrival, and the registers that 1.1 added moved that reference
  on hclk (run release-1.1).
- At power-up and after scan, ``hresetn`` must be sampled low before ``rst_n`` is
  released. 1.0 did not state this, and behaves the same (design review row E-2).
- In the sign-off draw of mutants for 1.1, one of the 20 control mutants
  survives. It holds the clock gate of the first stage of ``u_tracking_1`` open,
  which no port can show, since the second stage copies the first only on the
  edge after a valid beat.
- Two parts of the change matter only where a synchronizer takes one more edge,
  which simulation without delays cannot show: the one hclk edge by which the
  running flag leads the return of the configuration request toggle, and the
  block of readback captures by the synchronized ``settled_flag``. Mutants that
  remove either survive the testbench, and the design review's rows E-0 and E-1
  give the reasoning that covers them.

Release 1.0
-----------

Release 1.0 is the ``tarawa_pnc`` hard macro at commit 1dff256, signed off
by run release-1.0. ``make release`` from a clean checkout of that commit rebuilt
the layout from synthesis to GDS, and the sign-off command gave SIGNOFF PASS with
its release bars (``signoff run signoff/tarawa_pnc.toml --release``) and nothing
pending. The project's own checks and the slice check passed on the same layout,
and ``make views`` built and checked the hand-off views. The run is recorded in
runs/release-1.0.rst. The commit that adds these notes changes only documents,
the layout picture of that run and the run records, none of which the build
reads.

Hand-off files
~~~~~~~~~~~~~~

``make views`` writes these into ``build/tarawa_pnc/views/``, with a manifest
that names the run and what built each file. None of them is committed. The
integration notes say what each rests on and what was run on it.

=====================================  ==========================================
file                                   content
=====================================  ==========================================
``tarawa_pnc.gds``                     final layout, SRAMs as empty cells
``tarawa_pnc.lef``                     abstract, supply pins on M9
``tarawa_pnc_SS.lib``                  timing model at SS
``tarawa_pnc_TT.lib``                  timing model at TT
``tarawa_pnc_FF.lib``                  timing model at FF
``tarawa_pnc.v``                       final netlist with scan
``tarawa_pnc.spef``                    parasitics of the final layout
``tarawa_pnc_func.sdc``                func-mode constraints, stand-alone
``tarawa_pnc_shift.sdc``               shift-mode constraints, stand-alone
``pin_order.txt``                      pin order of the south and west edges
``scan_chains.txt``                    order of the nine scan chains
``slices/``                            bit-slice script and its check
``MANIFEST.txt``                       the run and the origin of each file
=====================================  ==========================================

Known limitations
~~~~~~~~~~~~~~~~~

- SRAM timing, power and IR drop rest on the macro's typical-only views and are
  estimates. The SRAM cells in the GDS are empty.
- The DRC deck ran on 36 of the die's 96 windows, as the sign-off command draws
  them.
- LVS traced metal and vias to the cells' pins with no device extracted, because
  the kit has no LVS deck.
- Simulation has no delays, so the clock-domain crossings are tested for their
  protocol only, not for metastability.
- Two timings of overlapping resets hand over a snapshot from before a reset. An
  hclk reset that takes effect as a clk reset ends can deliver the configuration
  from before it, so that ``s_axis_tready`` rises with ``hresetn`` low. An hclk
  reset that ends within four hclk cycles after a clk reset takes effect can
  return the readback values from before the clk reset. The interface
  description, section Both resets, gives both.
- Hold slack at FF is 7.0 ps.
- The SRAM model's write-timing check assumes clocks without delay, as in every
  simulation of the project.
