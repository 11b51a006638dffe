# Norma-ASRC

Norma-ASRC is a 64-channel rate-tracking audio sample-rate converter chip in
IHP SG13G2. It takes up to eight AES67 or SMPTE ST 2110-30 streams from a
network FPGA over an 8-bit packet port, recovers each sender's sample rate
against the house frame sync, resamples every channel with a 64-tap, 64-phase
polyphase filter at 120 MHz, and plays the result on eight TDM8 lines locked
to the house bit clock. The chip is one flat level, `norma_asrc`, with 14 SRAM
macros and about 49,000 standard cells in a 72-pad ring on a 3.12 mm square
die.

![Routed layout](runs/layout_routed.png)

The picture was drawn by `make layout-image` from run R23's final database
(`6_final.odb` of the variant `base_eco4`). Standard cells are coloured by
their unit under `u_core`, and fill and antenna cells are hidden. Synthesis
flattened the core, so a cell without a hierarchical name takes the unit of
most of its neighbours on small signal nets. The 14 SRAM macros are outlined
by group, the north-east keep-out is hatched, and the core_clk pad, its trunk
and the seven unit clock gates are drawn in red. The tree builder moves the
gates from their row under the pad towards their flops (runs/runs.rst,
section 2.15).

## State of the design

The design is not signed off. The best routed database is run R23: release
1.0's database (run R15) after the routed ECO and diodes beside the gates
that it left over their antenna ratio (runs/runs.rst, sections 2.19 to
2.23). Its figures come from one whole sign-off run,
`signoff run signoff/norma_asrc.toml --out build/signoff/full -j 14 --record -D variant=base_eco4`,
and the project's own checks (`make own-checks VARIANT=base_eco4`), both at
commit a1b9df3, which renewed `runs/signoff.csv`. The own checks passed nine
of nine (`check-floorplan-final` after the floorplan database was copied
into the variant, runs/runs.rst, section 2.24). The verdict:

    SIGNOFF OPEN norma_asrc (not signed off): 25 passed; open: routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

R23 was made in steps, not by one command: R20 ran the ECO stage of commit
538fcfa on R15's results, and three rounds of a script with the diode
commands of `flow/scripts/eco_diodes.tcl` followed; the seal ring and fill
were added by the flow's targets. The finish stage of `make final` now runs
the ECO and the diode rounds in one go on the route stage's database; it has
been run only with its detailed route cut short, as a test of the stage. Flow
changes that aimed at the routed losses before routing (wire capacitance
fitted to sign-off's extraction, a second repair_design after placement,
the packet capture clock delay) left global routing unconverged in runs
R19, R21 and R22, so the flow's stages are at release 1.0's inputs.

## Releases

Releases are named by their commit; the repository carries no tags. Each
row names the run whose database the release holds and the verdict of its
sign-off run.

| Release | Commit | Run | Verdict | Open rows in `signoff/pending` |
|---|---|---|---|---|
| 1.0 | 8133fa4 | R15 | SIGNOFF FAIL: 24 passed; failed: drc; open: routing, slack, clocks, electrical | routing (top layer, tool), slack, clocks, electrical |

Release 1.0's figures come from run R15 and one
`make signoff SIGNOFF_ARGS=--record NUM_CORES=8` on commit a717d97, whose
flow inputs are those of commit 8133fa4. `drc` failed only on its pending
row, under which nothing failed any more, and the row was then removed. The
project's own checks passed nine of nine ("9 passed, 1 failed", the failure
being the verdict). A clean `make signoff` at commit ccd34bc rebuilt R15
exactly (setup -1.822 ns, cell area 1,314,919 um2); the flow changes of
commit 63a741e end that.

## Targets and results

Each target against run R23, from the sign-off run and the own checks of
commit a1b9df3 on its final database (typical corner with sign-off's
extracted SPEF for power). Release 1.0's figures (run R15) are in
runs/runs.rst, section 2.18.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Frame deadline (`bench_frame_cycles`) | at most 2,200 cycles | 2,070 | sign-off `bench`, R23 | met |
| Converted channels | 64 | 64 | sign-off `bench`, R23 | met |
| Gate-level bench | every run passes | 24 of 24 items | sign-off `gatesim`, R23 | met |
| Cells | at most 60,000 | 48,666 logic cells | sign-off `size`, R23 | met |
| Mutants caught | 85% overall, 70% control | 86.7%, 85% | sign-off `mutants`, R23 | met |
| Coverage | 90% of lines and branches | 99.2%, 98.1% | sign-off `coverage`, R23 | met |
| RTL match and equivalence | every register paired | passed | sign-off `rtl`, `equiv`, R23 | met |
| Die area | at most 9,725,043 um2 | 9,725,042 um2 | sign-off `goals`, R23 | met |
| Utilization at the floorplan | 53% within 1.5 points | 54.4% | `check-floorplan-final`, R23 | met |
| Setup, every mode, slow corner | at least 0 | -0.79 ns, 27 endpoints (R15: -1.82 ns, 79) | sign-off `slack`, R23 | open |
| Hold, every mode and corner | at least 0 | met (R15: func -0.072 ns, shift -0.87 ns) | sign-off `slack`, R23 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 86 slew, 47 capacitance, 0 fanout misses at the slow corner (R15: 787, 54, 0) | sign-off `electrical`, R23 | open |
| Port skew | 0.5 ns pkt_clk, 1.2 ns shift core_clk | pkt_clk 0.68 ns; shift core_clk passed | sign-off `clocks`, R23 | open |
| Clock slew, typical corner | at most 150 ps | 6 of 9,282 pins over, worst 282 ps | sign-off `clocks`, R23 | open |
| Static IR drop, sign-off | 1.6% at its workload | 0.45% at 34.1 mW | sign-off `ir`, R23 | met |
| Static IR drop at 1.25 times full load | at most 2% per rail | VDD 0.86%, VSS 0.70% at 62.9 mW | `make ir-drop`, R23 | met |
| Idle cell power | at most 15% of full load | 10.0% of 44.5 mW | `make power`, R23 | met |
| Partial cell power | at most 40% of full load | 35.8% | `make power`, R23 | met |
| No SRAM enabled without an access | none | 0 misses over 3 runs and 14 macros, RTL and netlist | `make sram-enables`, R23 | met |
| Flops behind clock gates | at least 95% | passed | `make check-gating-final`, R23 | met |
| Scan shift | every chain its length | 9,272 flops in 8 chains of 295 to 1,446 | `make scan-chains`, R23 | met |
| No control output unknown after reset | four-state simulation | 19 output bits known | `make xcheck`, R23 | met |
| Memory BIST on the final netlist | every macro passes, a fault fails | 14 of 14; planted faults fail their macro alone (R14) | `make bist-netlist`, R23 | met |
| Signal layers | Metal1 to Metal5, ports on their bond pads | no signal shape above Metal5 outside pads | `make top-layer`, R23 | met |
| Antenna, LVS | clean | antenna passed (R20 before the diodes: 67 nets over), LVS 26 of 26 | sign-off, R23 | met |
| DRC | clean, no waiver | passed: 863 KLayout rules with density, GDS and database agree | sign-off `drc`, R23 | met |

## What is closed and what is open

Closed on R23: hold in every mode and corner (the ECO delays the packet
pins at their capture flops, and the BIST compare registers), antenna (gate
diodes after the ECO's reroute), the RTL match, the metal density windows,
fanout, the shift port skew, the constrained and crossings items, LVS, IR
drop, power, macro enables, gating, scan, BIST and the four-state check;
the hand-off views (`make views`, doc/handoff.rst) built and read back on
R14; the integration notes (doc/integration.rst); the reset tests
(doc/verification.rst, section 5.1). CI (`make ci`) passed at commit a1b9df3
in 12.5 minutes from a clean clone.

Open, each in `signoff/pending` with its figure and cause:

- routed setup (-0.79 ns on 27 endpoints), 26 of them pins of the elastic
  buffer macros, which are clocked 2.0 ns ahead of the writer's registers;
- 86 slew and 47 capacitance misses at the slow corner, on macro pins and
  long nets routed round the macro channels after the ECO's estimates;
- the pkt_clk capture registers, 0.68 ns ahead of the clock's mean, and 6
  clock pins over 150 ps; the delay cells of `pkt_clock_delay.tcl` brought
  the registers within 0.08 ns of the mean on three trees, in runs that then
  stopped at global route;
- `top_layer`, a fault of the command (ports on their bond pads), tried
  again with signoff 1.6d, for which `make top-layer` stands in.

Not done on R23: the hand-off views (`make views`, built on R14) and the
planted BIST faults (run on R14). The finish stage with the ECO, which
R23's steps stand for, has not been run as a whole at full length.

## Tools

The project needs the `signoff` command of this machine, which is the
project's sign-off: only SIGNOFF PASS from it counts as signed off. It also
needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit
in `$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff` on the lock, the design, the bench, coverage and mutants,
the flow through placement with the floorplan and scan checks, and
`signoff --early` on the placed database, and prints the count of passed and
failed steps. It took 12.5 minutes with the default `NUM_CORES=8` from a clean
clone at commit a1b9df3.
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
| `make path-report ODB=... SIGNOFF_DIR=...` | one setup path stage by stage, clock pins over the slew limit with their nets, and insertion delay by unit and macro, on sign-off's SPEF one corner a session |
| `make layout-image ODB=...` | a PNG of a placed or routed database |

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
| `runs/` | table of runs, run records, layout picture |
