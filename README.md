# Norma-ASRC

Norma-ASRC is a 64-channel rate-tracking audio sample-rate converter chip in
IHP SG13G2. It takes up to eight AES67 or SMPTE ST 2110-30 streams from a
network FPGA over an 8-bit packet port, recovers each sender's sample rate
against the house frame sync, resamples every channel with a 64-tap, 64-phase
polyphase filter at 120 MHz, and plays the result on eight TDM8 lines locked
to the house bit clock. The chip is one flat level, `norma_asrc`, with 14 SRAM
macros and about 41,000 standard cells besides buffers and tie cells in a
72-pad ring on a 3.12 mm square die.

![Routed layout](runs/layout_routed.png)

The picture was drawn by `make layout-image` from run R47's final database
(`6_final.odb` of the variant `base`). Standard cells are coloured by their
unit under `u_core`, and fill, decap and antenna cells are hidden.
Synthesis flattened the core, so a cell without a hierarchical name takes
the unit of most of its neighbours on small signal nets. The 14 SRAM
macros are outlined by group, the north-east keep-out is hatched, and the
core_clk pad, its trunk and the unit clock gates are drawn in red. The tree
builder moves the gates from their row under the pad towards their flops
(Norma-ASRC flow runs, section 2.15). `runs/layout_placed.png` is the same
drawing of release 1.1's placed database (run R38's `3_place.odb`), before
the tree, with the gates still under the pad.

## State of the design

The design is not signed off. The last release is 1.3 (commit a01ef4b,
run R47, SIGNOFF OPEN on the `tool:` row of the top layer alone, as
releases 1.1 and 1.2). Against release 1.2 (commit 24b4a8c, run R44) it
holds:

- an `sg13g2_antennanp` beside every input pin of the 14 SRAM macros,
  clock and tied pins included, and beside every gate on a net that a
  macro output drives, placed by the global-route setup hook at the free
  site nearest its pin and locked while the other cells are legalized,
  then design repair of the nets that the diodes load and a second diode
  for each pin that repair parted from its own (`flow/config.mk`, section
  Global route). check_antennas sees a macro only through its LEF, and
  the SRAM's own wire counts towards the ratio in the GDS;
- the own check `make antenna-gds`, which measures the antenna ratios of
  the sealed GDS with the macros' own metal and gates, a diode or driver
  counted only from the metal layer that joins it (Norma-ASRC
  verification, section 9.9);
- the arrival jitter figures of the interface specification (section
  2.3), min(64 - D - 4, D - N - 2) / 2 samples, which hold after a start.

Release 1.2 held, against release 1.1 (commit 527c724, run R38):

- four RTL mends after the freeze, each with a bench test that fails on
  release 1.1 (chip specification, section 14.1, and Norma-ASRC
  verification, section 5.2): a start or restart mutes its stream until
  its outcome reaches the engine, and an aborted one clears the valid
  count, so an errored restart packet is never played; a sequence number
  65 or more behind the recorded one is recorded as a possible new RTP
  session, so a restarted sender is taken from its second packet on; the
  loop updates only the streams that were enabled and running at the frame
  start; and the engine's simulation check of buffer reads follows the
  writes that land, not the acknowledges that a reset can cut;
- every macro's BIST read is timed from its BIST clock pin, through a
  run-time copy of the kit's SRAM Liberty with the read arcs from
  A_BIST_CLK and B_BIST_CLK (`make macro-libs`, chip specification,
  section 11.1), which the flow, sign-off and the views read;
- 1 nF of the kit's decap cells in the free rows ahead of detailed routing
  (chip specification, section 15.1), with fill cells alone after routing;
- the ECO's repair rounds count a driver over its fanout limit, antenna
  diodes aside, as a miss and split its loads into groups of at most the
  limit behind buffers at the groups' centres.

Run R47 is `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` in a clean
clone of commit a7722ea with an empty build folder (14:37 to 19:53 on
29 December). Its stages gave again the databases of run R46, the same
flow at commit 6d86e83: the flow logs' SHA-1 of each stage's database up to
detailed route are equal, and so are the final netlist and DEF, byte for
byte; the sealed GDS differs in 2,466 of its bytes, the first of them the
header's date fields (Norma-ASRC flow runs, section 2.52). The record was
renewed with `--record`, since R46's sign-off step had failed the record
item on R44's figures alone: the diodes raise the cell area by 2.3% and the wire
length by 2.1%, more than the item's 2%, and the excepted endpoints by 8
(Norma-ASRC flow runs, section 2.51). R47's verdict:

    SIGNOFF OPEN norma_asrc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Release 1.3 is named at commit a01ef4b, which adds to a7722ea documents,
R47's record (`runs/signoff.csv`), the layout picture and R47 in the
reason text of the pending row. No flow stage reads them, and the
sign-off command reads the pending row's key, which is unchanged.

## Targets and results

Each target is listed below against run R47 (release 1.3), from its
sign-off run and its own checks. Power is taken at the typical corner with
sign-off's extracted SPEF. Release 1.2's figures (run R44) are in
Norma-ASRC flow runs, section 2.49, release 1.1's (run R38) in section
2.39, and R46's, which R47 rebuilt, in section 2.51.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Frame deadline (`bench_frame_cycles`) | at most 2,200 cycles | 2,070 | sign-off `bench`, R47 | met |
| Converted channels | 64 | 64 | sign-off `bench`, R47 | met |
| Gate-level bench | every run passes | 24 of 24 items | sign-off `gatesim`, R47 | met |
| Cells | at most 60,000 | 41,245, buffers and ties aside | sign-off `size`, R47 | met |
| Mutants caught | 85% overall, 70% control | 86.7%, 75.0% | sign-off `mutants`, R47 | met |
| Coverage | 90% of lines and branches | 99.2%, 98.2% | sign-off `coverage`, R47 | met |
| RTL match and equivalence | every register paired | passed | sign-off `rtl`, `equiv`, R47 | met |
| Die area | at most 9,725,043 um2 | 9,725,042 um2 | sign-off `goals`, R47 | met |
| Utilization at the floorplan | 53% within 1.5 points | 54.499% (987,696 um2 of cells) | `check-floorplan-final`, R47 | met |
| Setup, every mode, slow corner | at least 0 | +0.221 ns | sign-off `slack`, R47 | met |
| Hold, every mode and corner | at least 0 | +0.017 ns (func, bist and shift, fast corner) | sign-off `slack`, R47 | met |
| Slew and capacitance | Liberty and SDC limits | no miss in any mode or corner | sign-off `electrical`, R47 | met |
| Fanout | at most 8 | largest 8 | sign-off `electrical`, R47 | met |
| Port skew | 0.5 ns pkt_clk, 1.2 ns shift core_clk | 0.244 ns; 0.921 ns | sign-off `clocks`, R47 | met |
| Clock slew, typical corner | at most 150 ps | none of 9,377 pins over, worst 95 ps | sign-off `clocks`, R47 | met |
| Static IR drop, sign-off | 1.6% at its workload | 0.58% at 35.0 mW | sign-off `ir`, R47 | met |
| Static IR drop at 1.25 times full load | at most 2% per rail | VDD 1.12%, VSS 0.63% at 64.8 mW | `make ir-drop`, R47 | met |
| Idle cell power | at most 15% of full load | 10.1% of 46.2 mW | `make power`, R47 | met |
| Partial cell power | at most 40% of full load | 36.2% | `make power`, R47 | met |
| No SRAM enabled without an access | none | 0 misses over 3 runs and 14 macros, RTL and netlist | `make sram-enables`, R47 | met |
| Flops behind clock gates | at least 95% | 96.9% (9,078 of 9,367 flops) | `make check-gating-final`, R47 | met |
| Scan shift | every chain its length | 9,367 flops in 8 chains of 296 to 1,462 | `make scan-chains`, R47 | met |
| No control output unknown after reset | four-state simulation | 19 output bits known | `make xcheck`, R47 | met |
| Memory BIST on the final netlist | every macro passes | 14 of 14, BIST_RESULT 0x0000 (R47); a planted fault in `g_ebuf[5]` or `g_coef[2]` failed that macro alone (R44) | `make bist-netlist`, R47 and R44 | met |
| Signal layers | Metal1 to Metal5, ports on their bond pads | sign-off's `top_layer` row open (`tool:`), 40 port pins on their bond pads; the own check finds no signal shape above Metal5 outside the pads | sign-off `routing`, `make top-layer`, R47 | met by the own check |
| Antenna | clean | no net over its ratio in the database; in the GDS, macros included, no gate over 220 and 2 gates at 200.7 on Metal3, which the 220 allowance lets stand | sign-off `antenna`, `make antenna-gds`, R47 | met, 2 gates under the allowance |
| LVS | clean | 26 of 26, with the 29,735 decap cells | sign-off `lvs`, R47 | met |
| DRC | clean, no waiver | passed, with density | sign-off `drc`, R47 | met |

## What is closed and what is open

Closed on R47's sign-off run: setup and hold in every mode and corner,
with the BIST reads timed from their BIST clock pins; slew, capacitance
and fanout; antenna; DRC with the density windows and LVS, both with the
decap; every clock item; the RTL match and equivalence; the constrained,
crossings and exceptions items; IR drop and power; the bench, gate-level
bench, coverage and mutants with the four mends; the lock. `make signoff`
ended with "11 passed, 0 failed": the sign-off step, whose OPEN verdict
exits 0 but is no sign-off, and the ten own checks on the final results,
among them the antenna ratios of the GDS with the macros' own metal and
gates (`make antenna-gds`), which sign-off's antenna item, reading the
database, does not see.

Open, in `signoff/pending` with its figure and cause:

- `top_layer`, the command's count of the 40 signal ports on their bond
  pads (TopMetal2) as nets above Metal5. `[routing]` has no setting to
  exempt a bond pad, so the row is a `tool:` row, and the own check
  `make top-layer` stands in for it (no signal shape above Metal5 outside
  the pads). It was tried again with signoff 1.6d in the runs of R34, R36,
  R37, R38, R41, R42, R44, R46 and R47 and on R37's, R38's and R41's final
  databases alone. While it stands, the verdict is at best SIGNOFF OPEN and the
  design is not signed off.

Weaknesses found in the runs and probes, beside the open rows:

- the floorplan's utilization is 54.499%, 66 um2 of cells inside the band
  that the floorplan check holds (53% within 1.5 points), so any larger
  netlist in the fixed outline fails that check;
- the BIST read arcs of the macro Liberty copy repeat the functional arcs'
  tables, since the kit gives no data for the BIST clock's path inside the
  macro, so the BIST read slacks rest on that estimate;
- the drop that the decap holds under a load step was not simulated, and
  the decap cells' capacitance is taken at the typical models alone;
- the mutant draw at 077e8c4 caught 14 of 20 in control logic, exactly the
  bar; commit 92b5541 adds a test that catches mutant 98, and the draws of
  CI at 3b5c12b and 89c189b and of R44 caught 15 of 20, one over the bar.
  The survivors are explained in Norma-ASRC verification, section 7;
- the sequence check records a number 65 or more behind as a new session,
  so after a packet of the running session delayed past the misorder
  window, a duplicate that arrives before the session's next packet is
  accepted and left to the writer's rules, and a sender that restarts up
  to 64 behind loses up to 65 packets (chip specification, section 5). No
  run covers those two cases;
- the reference model clears a stream's valid count at a packet-domain
  reset during an open start or restart, where the RTL does so at the next
  header word 0, and it updates a stream disabled 60 to 63 cycles after the
  frame start where the RTL does not; no run reads the state in either
  window. A disable and enable again within one packet is not covered
  either;
- the jitter figures of the interface specification (section 2.3) rest on
  the probe `runs/probes/arrival_jitter.py` on the behavioural model, not
  on the RTL or the bench. The generator's placement rules keep the probe's
  headers and commits off the cycles next to a frame start, so it does not
  reach every phase where a figure is closest to its limit (at 333 us it
  found no drop at +-10.5 samples, half a sample over the figure, where the
  derivation allows one), and it tries one pattern of arrivals a mode
  (Norma-ASRC flow runs, section 2.50);
- the static drop at 1.25 times full load rose from release 1.1's 0.80%
  to 1.12% on VDD in R42 and stays at 1.12% in R44, within the 2%; its
  cause was not looked into;
- the engine's lane clocks arrive late against the writer's registers: in
  R30 the lane clock of `u_pp_engine.a_sample_ok` arrived at 6.36 ns at
  the slow corner, and its path into `u_eb_writer.wr_addr[1]` carried the
  tree stage's and global route's worst setup (-1.42 and -0.92 ns) until
  the ECO's repair (Norma-ASRC flow runs, section 2.32);
- from its second round the ECO's log reads "wires of 0 of N nets
  removed" (R26, R27, R31, R34, R37 and R38, and trial E3), because
  `global_route -end_incremental` itself removes the detailed wires of
  every net that it reroutes. The probe `runs/probes/incremental_wires.tcl`
  on R38's final database found 20 of 20 nets on five resized and five
  moved buffers without wires after it, and every other net still wired
  (section 2.40). The router reroutes those nets from their new guides, so
  only the log line misleads, and the script's own removal matters only in
  the first round. Neither was changed, since any edit to the ECO script
  reruns the stage;
- the ECO's gate diode passes took 3,648 s of R38's 6,083 s ECO, in eleven
  rounds of one diode for each pin over its ratio and a detailed route
  each. Seven rounds placed three diodes or fewer and took 1,897 s. A trace
  of R38's ECO (run R39, the same database, section 2.41) found every one
  of those rounds holding one pin, `_120644_/A0` on `w_addr[8]`, which got
  nine diodes 20.6 to 32.6 um away, each joined from Metal4 up while its
  Metal3 segment stayed over 200. Freeing the locked cells within 10 um of
  such a pin placed every diode where it had stood (run R40, section 2.42),
  since the detailed placer does not move legal cells to make room. A site
  made for the diode by the script, or another repair, was not tried;
- the flow scripts' message numbers repeat (FLW 952 in `clock_balance.tcl`
  and `eco_repair.tcl`, FLW 957 twice in `eco_repair.tcl`, FLW 970 to 974
  in `tie_cells.tcl`, `pkt_clock_delay.tcl` and `channel_report.tcl`), so a
  log search by number must match the text as well;
- OpenROAD counts an antenna diode as fanout, which sign-off does not, so
  the ECO's electrical repair splits nets of up to eight real loads once
  diodes sit on them (run R32's `fanout11046`, ten loads of which two were
  diodes);
- the ECO's Steiner estimate of a changed net came out at half its routed
  capacitance or less for one driver in ten over 150 fF (R32's final
  database). New buffers avoid `sg13g2_buf_1` and the closing rounds catch
  what remains, but drivers from the stages before routing keep their
  sizes;
- `repair_timing -hold` left one endpoint below zero in R34's last three
  rounds, and in R36's closing rounds, while reporting every endpoint
  fixed. `hold_delay_cells` stands in for it there (R37), and its threshold
  of 0.01 ns is the only margin between the ECO's extraction and sign-off,
  which read R36's miss within 1 ps of each other;
- R47's worst hold is +0.017 ns at the fast corner (R44: +0.0098 ns,
  release 1.1: +0.041 ns), under the ECO's 0.05 ns repair margin: the
  ECO's own extraction read +0.027 ns after its last repair round and
  +0.017 ns after the gate diode pass that followed (R46, the same
  layout);
- the ECO's fanout split orders a net's loads along the longer side of
  their bounding box and cuts them into equal groups, which suits a row of
  macro pins (R44's one split net) but may give loose groups on a net
  whose loads spread in both directions; no such net has come up;
- the GDS antenna check relies on the sign-off command's closing notes
  for ihp-sg13g2, which let a ratio up to 220 stand in its copy of the
  kit's deck: R47's GDS has two gates at 200.7 on Metal3, over the LEF's
  200, at (776.33, 1966.32) and (776.59, 1968.05) um in the EB4-EB6
  channel. The check names a gate by its place, not by instance or net,
  and took 45 minutes on R46's GDS with four threads (on R47's, 41 minutes with 14 threads);
- the macro-pin diodes take channel tracks: with them CF0-CF1 keeps 22.3%
  of its horizontal tracks free at the worst cut, 2.3 points above the 20%
  that would call for a wider channel, and EB4-EB6 27.5% against R38's
  38.5%. check_antennas needs 48 of the 4,967 diodes on R46's routes; the
  others are margin for the GDS and for other routes (Norma-ASRC macro
  channels and pin diodes, section 6);
- the hook places one diode for each pin, so a net into several macro
  pins carries several diodes, and repair then puts buffers between some
  pins and their diodes (151 of 4,967 diodes stand on a net without a
  macro pin on R46), and the hook's second pass gives each such pin
  another diode within 20 um;
- OpenSTA counts the hook's diodes as fanout, so its design repair added
  376 cells on R46 (185 fanout misses in a trial of the hook on R46's
  tree stage database), and the ECO's legalization moved
  224 cells by more than 50 um, the farthest 107.3 um, 168 of them in the
  CF0-CF1 and EB4-EB6 channels (R46), where the cause was not looked into;
- with the diodes, R46's timing audit lists the A pins of 21 diodes as
  timed endpoints at the slow corner, and its endpoint counts differ from
  R44's by 4 timed and 8 excepted; R44's lists were not kept, so the pins
  behind the difference were not traced;
- trial S1b's own timing script read the tree stage with ideal clocks
  (+0.02 ns), where the flow's report with the built tree read -1.42 ns
  (section 2.32).

## Releases

Releases are named by their commit, and the repository carries no tags.
Each row names the run whose database the release holds and the verdict of
its sign-off run. No release is signed off, since only SIGNOFF PASS
is.

| Release | Commit | Run | Verdict | Open rows in `signoff/pending` |
|---|---|---|---|---|
| 1.0 | 8133fa4 | R15 | SIGNOFF FAIL: 24 passed; failed: drc; open: routing, slack, clocks, electrical | routing (top layer, tool), slack, clocks, electrical |
| 1.1 | 527c724 | R38 | SIGNOFF OPEN: 28 passed; open: routing | routing (top layer, tool) |
| 1.2 | 24b4a8c | R44 | SIGNOFF OPEN: 28 passed; open: routing | routing (top layer, tool) |
| 1.3 | a01ef4b | R47 | SIGNOFF OPEN: 28 passed; open: routing | routing (top layer, tool) |

Release 1.0's figures come from run R15 and one
`make signoff SIGNOFF_ARGS=--record NUM_CORES=8` on commit a717d97, whose
flow inputs are those of commit 8133fa4. `drc` failed only on its pending
row, under which nothing failed any more, and the row was then removed. The
project's own checks passed nine of nine ("9 passed, 1 failed", the failure
being the verdict). A clean `make signoff` at commit ccd34bc rebuilt R15
exactly (setup -1.822 ns, cell area 1,314,919 um2), and the flow changes of
commit 63a741e end that.

The probes in `runs/probes/` stay outside the build and CI, and each runs
at the commit named here: `eco_diode_trace.diff` and `eco_diode_free.diff`
patch the ECO script of commit 0f175a0 (runs R39 and R40), and
`incremental_wires.tcl` (commit 282abbe) and `keepout_shapes.py` (commit
9b5458b) read release 1.1's databases (Norma-ASRC flow runs, sections 2.40
to 2.44), and `eco_fanout.tcl` (commit fd1e97b) is the fanout step that run
R43 ran after the ECO on R42's routed database (section 2.48), which the
fanout repair inside the ECO's rounds replaces. `keepout_shapes.py` also
read R44's GDS (section 2.49). `arrival_jitter.py` (commit 89adac1) runs
the behavioural model on the packet times of the interface specification
(section 2.3), and `arrival_jitter.txt` is its output (section 2.50).

Release 1.1 was first named at commit ca4511f with run R37, whose checkout
was brought from a222f5d to ca4511f (the pending list alone) after its ECO
and before its sign-off step, so no run had started and ended at ca4511f.
R38, at 527c724 from start to end, replaces that naming. The flow changes
from R27 to release 1.1 are listed in Norma-ASRC flow runs, section 3.

## Tools

The project needs the `signoff` command of this machine, which is the
project's sign-off: only SIGNOFF PASS from it counts as signed off. It also
needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, OpenROAD, KLayout, ngspice (for
`make decap-capacitance`), Python 3 with NumPy and docutils, and the IHP
SG13G2 kit in `$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff` on the lock, the design, the bench, coverage and mutants,
the flow through placement with the floorplan and scan checks, and
`signoff --early` on the placed database, and `make check-docs` (every
reStructuredText document under `doc/` and `runs/` parses with docutils
without a warning), and prints the count of passed and failed steps. From a
clean clone of commit 4d9cba7 under `env -i` (no environment, no HOME) with
`NUM_CORES=8` it passed 5 of 5 steps in 19 minutes, and at commit 36b99c8,
the first with the macro-pin diodes, with `NUM_CORES=1` in 33 minutes at
the lowest priority, beside run R47; at commit a01ef4b (release 1.3)
with `NUM_CORES=8` it passed 5 of 5 steps in 15 minutes.
Earlier CI runs are listed in Norma-ASRC flow runs, section 4.

Other targets:

| Target | Does |
|---|---|
| `make synth` | synthesis with the flow |
| `make place` | synthesis, floorplan, power grid, placement and scan stitching |
| `make cts`, `make grt`, `make route` | clock trees, global route, decap, detailed route and fill cells |
| `make macro-libs` | the run-time copy of the SRAM Liberty with the read arcs from the BIST clock pins, in `build/kit` |
| `make finish` | the ECO on the routed database (extraction, repair with the fanout split, reroute and gate diodes), the final report and the streamed GDS (`6_final.gds`) |
| `make final` | the GDS with seal ring, metal fill and Activ fill (`7_final.gds`) |
| `make signoff` | every stage whose inputs changed, then `signoff` and the project's own checks |
| `make own-checks` | the project's own checks on the final results: `check-gating-final`, `check-floorplan-final`, `power`, `ir-drop`, `sram-enables`, `xcheck`, `bist-netlist`, `scan-chains`, `top-layer`, `antenna-gds` |
| `make antenna-gds` | the antenna ratios of `7_final.gds` with the macros' own metal and gates, in a run-time copy of the kit's antenna deck that counts a diode or driver only from the layer that joins it |
| `make antenna-gds-cases` | the same check on five planted gates, where it must fail three |
| `make views` | the hand-off views in `build/views` after `make signoff`, each read back |
| `make pinout` | `doc/pinout.csv` from the floorplan |
| `make cell-count` | synthesis for LANES 2 and 3 and the cell counts |
| `make timing-report ODB=... MODE=func` | timing of a database in one mode |
| `make clock-report ODB=...` | clock arrival at each macro and its read registers, and each clock's spread |
| `make channel-report ODB=... CHANNEL_SPEF=...` | tracks, nets and cells of each macro channel, and the need of pre-route macro-pin diodes |
| `make path-report ODB=... SIGNOFF_DIR=...` | one setup path stage by stage, clock pins over the slew limit with their nets, and insertion delay by unit and macro, on sign-off's SPEF one corner an OpenROAD process |
| `make layout-image ODB=...` | a PNG of a placed or routed database |
| `make check-docs` | docutils on every `.rst` under `doc/` and `runs/`, failing on any warning |
| `make decap-capacitance` | the capacitance of the decap cells, from the kit's netlists in ngspice |

The flow targets redo a stage only when the content of its inputs changed
(RTL, constraints, its scripts, its section of `flow/config.mk`, tool
versions), so a build folder from an older checkout is reused where it still
matches. Timing is repaired after placement, after the tree and, on the
extracted routes, in the finish stage's ECO.

The reference model writes the bench cases with `python3 model/gen_cases.py`
and checks itself with `python3 model/test_model.py`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, pinout, integration notes, hand-off views, review table, verification |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the bench `asrc_tb` and the SRAM models |
| `model/` | the reference model and the case generator |
| `tests/cases/` | bench cases written by the model |
| `constraints/` | SDC by mode |
| `flow/` | flow configuration and hook scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs, run records, probes, layout pictures (routed and placed) |
