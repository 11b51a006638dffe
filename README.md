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

The picture was drawn by `make layout-image` from run R37's final database
(`6_final.odb` of the variant `base`), which run R38 (release 1.1) rebuilt
with the same MD5 sum; drawn again from R38's database, it came out byte for
byte the same (Norma-ASRC flow runs, section 2.40). Standard cells are
coloured by their unit under `u_core`, and fill and antenna cells are
hidden. Synthesis flattened the core, so a cell without a hierarchical name
takes the unit of most of its neighbours on small signal nets. The 14 SRAM
macros are outlined by group, the north-east keep-out is hatched, and the
core_clk pad, its trunk and the unit clock gates are drawn in red. The tree
builder moves the gates from their row under the pad towards their flops
(section 2.15). `runs/layout_placed.png` is the same drawing of R38's placed
database (`3_place.odb`), before the tree, with the gates still under the
pad.

## State of the design

The design is not signed off. Release 1.1 is run R38, one
`make signoff NUM_CORES=14` in a clean clone of commit 527c724 with an
empty build folder (12:59 to 16:44 on 26 December, with the own checks),
and every figure below is R38's unless another run is named. Its verdict
leaves one item open, the `tool:` row of the top layer:

    SIGNOFF OPEN norma_asrc (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

R38 rebuilt the databases of run R37 (the same command with
`SIGNOFF_ARGS=--record` at commit a222f5d, whose stage inputs are those of
527c724) with the same MD5 sums, and its `record` item passed 17 of 17
against R37's record in `runs/signoff.csv` (Norma-ASRC flow runs, sections
2.38 and 2.39). The own checks on its final database read "10 passed, 0
failed", the sign-off step counting its OPEN verdict as passed. The
hand-off views were rebuilt from it, one corner a process, and read back
within 0.0371 ns of flat timing at the slow, typical and fast corners.

Run R41, the same command in a clean clone of commit 6a838cd with an empty
build folder (21:37 on 26 December to 01:52 on 27 December), rebuilt R38's
databases with the same MD5 sums (the GDS the same layout, differing in its
time stamps) and ended with the same verdict, the `record` item passing 17
of 17 and the own checks "10 passed, 0 failed" (section 2.45). The commits after 6a838cd change documents, run records,
report excerpts, a probe and the pending row's text, which no stage
reads.

## Targets and results

Each target is listed below against run R38 (release 1.1) and run R37,
which has the same databases and figures, from their sign-off runs and
their own checks. Power is taken at the typical corner with sign-off's
extracted SPEF. Earlier runs' figures are in Norma-ASRC flow runs (R36 and
R34 in sections 2.36 and 2.37, R31 in 2.33, release 1.0's run R15 in 2.18).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Frame deadline (`bench_frame_cycles`) | at most 2,200 cycles | 2,070 | sign-off `bench`, R37 and R38 | met |
| Converted channels | 64 | 64 | sign-off `bench`, R37 and R38 | met |
| Gate-level bench | every run passes | 24 of 24 items | sign-off `gatesim`, R37 and R38 | met |
| Cells | at most 60,000 | 41,101, buffers and ties aside | sign-off `size`, R37 and R38 | met |
| Mutants caught | 85% overall, 70% control | 86.7%, 75.0% | sign-off `mutants`, R37 and R38 | met |
| Coverage | 90% of lines and branches | 99.2%, 98.2% | sign-off `coverage`, R37 and R38 | met |
| RTL match and equivalence | every register paired | passed | sign-off `rtl`, `equiv`, R37 and R38 | met |
| Die area | at most 9,725,043 um2 | 9,725,042 um2 | sign-off `goals`, R37 and R38 | met |
| Utilization at the floorplan | 53% within 1.5 points | 54.5% | `check-floorplan-final`, R37 and R38 | met |
| Setup, every mode, slow corner | at least 0 | +0.286 ns | sign-off `slack`, R37 and R38 | met |
| Hold, every mode and corner | at least 0 | +0.041 ns (shift and func, fast corner) | sign-off `slack`, R37 and R38 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss in any mode or corner | sign-off `electrical`, R37 and R38 | met |
| Port skew | 0.5 ns pkt_clk, 1.2 ns shift core_clk | 0.223 ns; 0.805 ns | sign-off `clocks`, R37 and R38 | met |
| Clock slew, typical corner | at most 150 ps | none of 9,359 pins over, worst 103 ps | sign-off `clocks`, R37 and R38 | met |
| Static IR drop, sign-off | 1.6% at its workload | 0.42% at 34.6 mW | sign-off `ir`, R37 and R38 | met |
| Static IR drop at 1.25 times full load | at most 2% per rail | VDD 0.80%, VSS 0.64% at 63.8 mW | `make ir-drop`, R37 and R38 | met |
| Idle cell power | at most 15% of full load | 10.3% of 45.5 mW | `make power`, R37 and R38 | met |
| Partial cell power | at most 40% of full load | 36.4% | `make power`, R37 and R38 | met |
| No SRAM enabled without an access | none | 0 misses over 3 runs and 14 macros, RTL and netlist | `make sram-enables`, R37 and R38 | met |
| Flops behind clock gates | at least 95% | 96.9% (9,060 of 9,349 flops) | `make check-gating-final`, R37 and R38 | met |
| Scan shift | every chain its length | 9,349 flops in 8 chains of 295 to 1,459 | `make scan-chains`, R37 and R38 | met |
| No control output unknown after reset | four-state simulation | 19 output bits known | `make xcheck`, R37 and R38 | met |
| Memory BIST on the final netlist | every macro passes, a fault fails | 14 of 14; planted faults in `g_coef[2]` and `g_ebuf[5]` fail their macro alone (BIST_RESULT 0x0400, 0x0020) | `make bist-netlist`, R37 and R38 | met |
| Signal layers | Metal1 to Metal5, ports on their bond pads | no signal shape above Metal5 outside pads (sign-off's `top_layer` row open, `tool:`) | `make top-layer`, R37 and R38 | met by the own check |
| Antenna | clean | no net over its ratio | sign-off `antenna`, R37 and R38 | met |
| LVS | clean | 26 of 26 | sign-off `lvs`, R37 and R38 | met |
| DRC | clean, no waiver | passed, with density | sign-off `drc`, R37 and R38 | met |

## What is closed and what is open

Closed on R38's sign-off run, as on R37's before it on the same databases:
setup and hold in every mode and corner, every electrical item (slew,
capacitance and fanout), antenna, DRC with the density windows, LVS, every
clock item, the RTL match and equivalence, the constrained, crossings and
exceptions items, IR drop and power, and the ten own-check steps on its
final database. The routed ECO is a stage of `make final`.

Open, in `signoff/pending` with its figure and cause:

- `top_layer`, the command's count of the 40 signal ports on their bond
  pads (TopMetal2) as nets above Metal5. `[routing]` has no setting to
  exempt a bond pad, so the row is a `tool:` row, and the own check
  `make top-layer` stands in for it (no signal shape above Metal5 outside
  the pads). It was tried again with signoff 1.6d in the runs of R34, R36,
  R37, R38 and R41 and on R37's, R38's and R41's final databases alone.
  While it stands, the verdict is SIGNOFF OPEN and the design is not
  signed off.

Weaknesses found in the runs and probes, beside the open row:

- the floorplan's utilization is 54.5%, 0.04 points inside the band that
  the floorplan check holds (53% within 1.5 points), so a larger netlist in
  the fixed outline fails that check;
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
- R37's and R38's worst hold is +0.041 ns at the fast corner. The ECO's
  last hold repair reached its 0.05 ns margin on the estimate, and the
  route after it took 9 ps back (its own extraction read +0.041 ns too);
- `make channel-report` stops with FLW-0980 after its tables on a
  database without pre-route macro-pin diodes, which the flow no longer
  places, so on R38 its diode section did not run (Norma-ASRC macro
  channels and pin diodes, section 5);
- trial S1b's own timing script read the tree stage with ideal clocks
  (+0.02 ns), where the flow's report with the built tree read -1.42 ns
  (section 2.32).

## Releases

Releases are named by their commit, and the repository carries no tags.
Each row names the run whose database the release holds and the verdict of
its sign-off run. Neither release is signed off, since only SIGNOFF PASS
is.

| Release | Commit | Run | Verdict | Open rows in `signoff/pending` |
|---|---|---|---|---|
| 1.0 | 8133fa4 | R15 | SIGNOFF FAIL: 24 passed; failed: drc; open: routing, slack, clocks, electrical | routing (top layer, tool), slack, clocks, electrical |
| 1.1 | 527c724 | R38 | SIGNOFF OPEN: 28 passed; open: routing | routing (top layer, tool) |

Release 1.0's figures come from run R15 and one
`make signoff SIGNOFF_ARGS=--record NUM_CORES=8` on commit a717d97, whose
flow inputs are those of commit 8133fa4. `drc` failed only on its pending
row, under which nothing failed any more, and the row was then removed. The
project's own checks passed nine of nine ("9 passed, 1 failed", the failure
being the verdict). A clean `make signoff` at commit ccd34bc rebuilt R15
exactly (setup -1.822 ns, cell area 1,314,919 um2), and the flow changes of
commit 63a741e end that.

Release 1.1 was first named at commit ca4511f with run R37, whose checkout
was brought from a222f5d to ca4511f (the pending list alone) after its ECO
and before its sign-off step, so no run had started and ended at ca4511f.
R38, at 527c724 from start to end, replaces that naming. The flow changes
from R27 to release 1.1 are listed in Norma-ASRC flow runs, section 3.

## Tools

The project needs the `signoff` command of this machine, which is the
project's sign-off: only SIGNOFF PASS from it counts as signed off. It also
needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD, KLayout, Python 3 with NumPy and docutils, and the
IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff` on the lock, the design, the bench, coverage and mutants,
the flow through placement with the floorplan and scan checks, and
`signoff --early` on the placed database, and `make check-docs` (every
reStructuredText document under `doc/` and `runs/` parses with docutils
without a warning), and prints the count of passed and failed steps. From a
clean clone of commit 95ce09e under `env -i` (no environment, no HOME) with
`NUM_CORES=2` it took 19 minutes, beside run R41. Earlier CI runs are listed
in Norma-ASRC flow runs, section 4.

Other targets:

| Target | Does |
|---|---|
| `make synth` | synthesis with the flow |
| `make place` | synthesis, floorplan, power grid, placement and scan stitching |
| `make cts`, `make grt`, `make route` | clock trees, global route, detailed route and fill cells |
| `make finish` | the ECO on the routed database (extraction, repair, reroute and gate diodes), the final report and the streamed GDS (`6_final.gds`) |
| `make final` | the GDS with seal ring, metal fill and Activ fill (`7_final.gds`) |
| `make signoff` | every stage whose inputs changed, then `signoff` and the project's own checks |
| `make own-checks` | the project's own checks on the final results: `check-gating-final`, `check-floorplan-final`, `power`, `ir-drop`, `sram-enables`, `xcheck`, `bist-netlist`, `scan-chains`, `top-layer` |
| `make views` | the hand-off views in `build/views` after `make signoff`, each read back |
| `make pinout` | `doc/pinout.csv` from the floorplan |
| `make cell-count` | synthesis for LANES 2 and 3 and the cell counts |
| `make timing-report ODB=... MODE=func` | timing of a database in one mode |
| `make clock-report ODB=...` | clock arrival at each macro and its read registers, and each clock's spread |
| `make channel-report ODB=... CHANNEL_SPEF=...` | tracks, nets and cells of each macro channel, and the need of pre-route macro-pin diodes |
| `make path-report ODB=... SIGNOFF_DIR=...` | one setup path stage by stage, clock pins over the slew limit with their nets, and insertion delay by unit and macro, on sign-off's SPEF one corner an OpenROAD process |
| `make layout-image ODB=...` | a PNG of a placed or routed database |
| `make check-docs` | docutils on every `.rst` under `doc/` and `runs/`, failing on any warning |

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
