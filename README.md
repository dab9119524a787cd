# Rawlins-CW cell writer

Rawlins-CW (`cell_writer`) is the enqueue cell writer of one egress quarter of
a 51.2 Tb/s traffic manager. In each cycle it takes up to eight cells on eight
valid/ready lanes, links each one into one of 256 queues built as linked lists
of four-cell blocks, and writes it to one of 16 buffer banks outside the block.
Queue state lives in eight tail banks, free blocks arrive from the dequeue side
through an asynchronous prefetch queue in two SRAMs, and a link record leaves
for every new block. The block is one flat ASAP7 layout with ten SRAM macros,
built for 900 MHz at SS (0.63 V, 100 C). A timing ECO takes it to 935 MHz, and
a 1 GHz grade is laid out afresh from the same RTL in the same outline, pins
and supply grid. The configuration stepping is a functional ECO on the routed
935 MHz database, in which only a one-cell packet can carry a setting.

![Floorplan of the routed base revision](doc/images/cell_writer_floorplan.png)

Rawlins-CW 1.2 is signed off on all four revisions with the release bars. In
a clean clone of commit `70dbd27` with no `build/`, on a machine with no build
cache, `make signoff SIGNOFF_ARGS=--release` rebuilt the base, the 935 MHz
revision, the 1 GHz grade and the configuration stepping from the RTL to GDS,
passed every own check on each final layout, found the layouts of 1.1 and the
stepping rebuilt byte for byte, and ran the four sign-off runs with
`--release`, one after the other. All four ended in `SIGNOFF PASS` (runs
`release-03`, `release-eco-03`, `release-1ghz-02` and `release-config-eco-01`,
run record Release 1.2), and their `record` checks found every main figure
within 2% of the committed sign-off figures. The tag `v1.2` marks commit
`69c95b8`, which adds only those runs' records and this file to `70dbd27`.
The items under Open below remain.

## Targets and results

Every figure comes from the release run of 1.2 (runs release-03,
release-eco-03, release-1ghz-02 and release-config-eco-01, their own checks
and hand-off read-back) unless the last column names another run. The run records
are in `runs/`. Timing, power and drop figures that rest on the fake SRAM
views, which are typical only and abstract, are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core`, base | 900 MHz (1.111 ns), setup at SS with 5% OCV, hold at SS and FF | met: setup +31.3 ps at SS, hold +8.7 ps at FF | release-03 |
| `clk_core`, ECO | 935 MHz (1.0695 ns), 33.3 ps setup uncertainty | met: setup +15.6 ps at SS, hold +8.7 ps at FF; the configuration's goal holds the period to 1.0695 ns | release-eco-03 |
| `clk_core`, 1 GHz grade | 1.000 ns, 33.3 ps setup uncertainty (the limits' figure, above 3% of the period) | met: setup +13.4 ps at SS, hold +9.5 ps at FF; the configuration's goal holds the period to 1.000 ns | release-1ghz-02 |
| `clk_dq` | 800 MHz (1.25 ns) | met in the same checks | all four |
| ECO changes, 935 MHz | at most 4% of instances: sizes, Vt, buffers, local moves | 39 cells resized, 7 of them moved, no cell added (0.04%); frozen check passed | eco-04, release-eco-03 |
| Grade frozen to the base | ports, pins, pin order, outline, M8/V8/M9 shapes | unchanged (frozen 7 of 7) | release-1ghz-02 |
| Released layouts | rebuilt unchanged | the final DEFs and netlists and the synthesis netlists of 1.0 and 1.1 (eight files) equal by checksum (`runs/release-1.1.md5`), and the stepping's equal to those of its sign-off runs (`runs/config-eco-01.md5`) | release run of 1.2 |
| Throughput, eight-cell bursts | at least 7.0 cells a cycle | 7.409 base, 7.419 ECO, 7.407 grade, 7.419 stepping | bench `workload` |
| Throughput, eight queues in eight tail banks | 8 cells a cycle | 8.000 | bench `banks8` |
| Lane to bank write | at most 10 cycles | 8 | bench `banks8` |
| Bank queue depth | 1 to 4, nearest 50,000 cells among those that meet throughput | 1 | depth study |
| Cells | about 50,000 (plan); the limits plan 100,000 | 79,169 after synthesis and 99,445 after layout (base); 79,123 and 100,926 (grade) | release runs, check_targets.py |
| Outline | 33,000 to 33,100 um2, near 1.5:1, 46% starting utilization | 148.608 x 222.480 um (33,062 um2, 1.497:1), 46.2%, all four | goals, check_targets.py |
| Vt mix | SLVT at most 25% of cells, every revision | 4.0% base, 4.0% ECO, 11.1% grade, 4.0% stepping | check_targets.py |
| Signal layers | M1 to M7, supply on M8 and M9 | met | routing |
| M7 reservation | a third of the tracks | 33.8% (784 of 2,322 in 49 stripes), open in the hand-off LEF, all four | check_targets.py, hand-off read-back |
| Static IR drop | at most 2.5% a rail | base 1.52%, ECO 1.54%, grade 2.36% on VSS, stepping 1.54% (estimates) | release runs |
| Clock skew | under 40 ps at SS on each clock, registers and SRAM clock pins, final database with parasitics | `clk_core` 39.6 ps base, ECO and stepping, 34.5 ps grade; `clk_dq` 15.4 and 23.5 ps | check_targets.py |
| Scan | full scan, one clock a chain | 18,058 flops on 16 chains; the shift simulation passes on every chain of all four | scan-shift |
| DRC, LVS | no class of error beyond a stock block's | passed | release runs |
| Equivalence | netlists equal to the RTL | passed (equiv, rtl); every final netlist proved by the own check | release runs, equivalence |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% and 100%; 29 of 30 and 20 of 20 in each configuration (the stepping's on its patched copy); survivor 17 is proved to change no output | release runs, mutant-01 |

The configuration stepping (`cell_writer_config_eco`) is released in 1.2. Its
timing, frozen and power figures come from its release run
(release-config-eco-01), and the change's own figures from run record
config-eco-01.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core` | 935 MHz (1.0695 ns), 33.3 ps setup uncertainty, setup at SS with 5% OCV, hold at SS and FF | met: setup +10.5 ps at SS (`arr_sop[7]` to lane 2's pending enable), hold +8.7 ps at FF | release-config-eco-01 |
| Every `arr_desc`, `arr_sop` and `arr_eop` end at SS | met | 1,232 ends, worst +10.03 ps in the change's own report (+23.67 ps before) | config-eco-01 |
| Changes | at most 4% of instances, spares included; no cell moved | 490 cells added (8 AND3, 2 buffers, 480 spare cells), none resized, moved or removed (0.47%) | config-eco-01, frozen |
| Frozen to the 935 MHz revision | ports, pins, pin order, outline, clock tree, placement, M8/V8/M9 | unchanged (frozen 9 of 9) | release-config-eco-01 |
| Equivalence | final netlist equal to the patched RTL's synthesis; the 935 MHz netlist differs at exactly 72 registers | proved (equiv, rtl, and the own proofs); the 935 MHz netlist differs at exactly the 72 listed registers | release-config-eco-01, config-eco-checks |
| Spare clusters | combinational only, inputs tied, outputs open, no row point farther than 20 um | 48 clusters of 10 cells; farthest point 19.1 um | check_targets.py |
| Vt mix, skew, M7, drop | SLVT at most 25%, skew under 40 ps, a third of M7, 2.5% a rail | 4.0%; `clk_core` 39.6 ps, `clk_dq` 15.4 ps; 33.8%; 1.54% (estimate) | check_targets.py, release-config-eco-01 |
| Throughput | at least 7.0; banks8 8.000; lane to write at most 10 | 7.419; 8.000; 8 | bench on the patched copy, release-config-eco-01 |
| Power | - | 101.02 mW (estimate) | release-config-eco-01 |

## Power by class

`scripts/power_classes.py` groups each sign-off run's power by class. The SRAM
rows are estimates: the fake views draw about 4.9 mW a macro at 900 MHz,
almost all internal power that follows the clock, and the limits add 1.5 mW a
macro on top. The logic is about 34 mW in the base and 39 mW in the grade.

| Class | Base, 900 MHz (mW) | ECO, 935 MHz (mW) | Grade, 1 GHz (mW) | Stepping, 935 MHz (mW) |
|---|---|---|---|---|
| SRAM views (10, estimate) | 49.3 | 50.9 | 54.1 | 50.9 |
| SRAM allowance of the limits (estimate) | 15.0 | 15.0 | 15.0 | 15.0 |
| Flops (18,082) | 15.0 | 15.5 | 16.5 | 15.5 |
| Other logic | 11.0 | 11.4 | 12.6 | 11.4 |
| Clock tree buffers | 6.9 | 7.1 | 8.4 | 7.1 |
| Hold buffers | 0.8 | 0.9 | 1.1 | 0.9 |
| Clock gates (184) | 0.2 | 0.2 | 0.2 | 0.2 |
| Total | 98.1 | 101.0 | 107.9 | 101.0 |

The figures are those that `make signoff` printed in the release run of 1.2,
equal to those of the 1.1 release runs and of run signoff-config-eco-01 on
the same layouts. In the stepping, the 490 new cells, the spares among them,
add about 0.003 mW to other logic.

## Status

The RTL is frozen at commit `bcab52b` (bank queue depth 1), and the outline
at 148.608 x 222.480 um with a core margin of 1.08 um. The 1 GHz grade needed
no RTL change. The released base, timed at 1.000 ns, misses by up to 73.5 ps
in six path classes (run grade-01). Synthesis at 1.000 ns and repair at each
stage took the grade to +19.2 ps in the flow's report after extraction, and
one clock tree setting moved two tail banks' clock branches into the
registers' spread (run grade-02). The paths that limit it are the
`arr_queue` inputs into the queue enable lookup (`drop`, `packet_keep`),
+13.4 ps at sign-off, which keep 393 ps of the period inside the block, and
then the tail banks' read data into the allocator (+33.5 ps). Every other
class has more than 40 ps (`flow/report_path_classes.tcl` with
`REPORT_SLACK_MAX=40` on the grade's final layout).

The configuration stepping changes the function for the first time since
1.0, as patches in `eco/config/` applied to a copy, so `rtl/` and `tb/` stay
as released. Its change script found every lane's type compare from the
registers it feeds and joined `arr_sop` and `arr_eop` to it through a new AND3
beside it, one level before its last gate, because the library has no AND
cell of six inputs. It placed 48 spare clusters, moved and resized nothing,
and left every `arr_desc`, `arr_sop` and `arr_eop` end at +10.03 ps or more
at SS (run config-eco-01). Its first sign-off run passed every layout, timing
and logic check and failed on two faults of the testbench patch, since fixed
(run signoff-config-eco-01); its function group then passed on the fixed
patch (run signoff-config-eco-02). A whole run with the release bars then
gave `SIGNOFF PASS cell_writer_config_eco: 30 passed` (run
signoff-config-eco-03) in the working checkout. The release run of 1.2 gave
`SIGNOFF PASS` on all four revisions in a clean clone (run record Release
1.2).

CI runs its three groups side by side and took 9 min 3 s in a fresh clone of
commit `c9d807b` with nothing else running, against 22 min for 1.1, and
10 min 34 s for commit `101a263` on the machine of the 1.2 release run.

`make signoff` builds the four revisions, runs the own checks on each final
layout, checks that the layouts of 1.2 rebuild unchanged
(`runs/release-1.2.md5`), and runs the four sign-off runs one after the
other, because two side by side took more than the machine's 47 GB. It fails only at the end with the list of failed
steps. `SIGNOFF_ARGS=--release` makes them release runs, which compare their
figures with the committed ones; `SIGNOFF_ARGS=--record` writes those figures
after a change that moves them.

Open:

- The grade's static drop is 2.36% on VSS against 2.5%, at a short row
  beside the prefetch macros where two SRAM clock branch buffers stand. The
  base's worst point is the same row (1.52%). No fix was tried.
- The skew of `clk_core` in the base, the 935 MHz revision and the stepping,
  which share one clock tree, meets its 40 ps target by only 0.4 ps at SS.
- The grade keeps the limits' setup uncertainty of 33.3 ps, as the ECO
  revision does, which is stricter than the 30 ps that 3% of its period gives.
- Sign-off's `drc` judges a sample of the die's 10 um windows, as the tool
  does by default (69 of 345). ASAP7 has no LVS device deck, so `lvs` traces
  metal to the cells' pins. SRAM figures are estimates on fake views.
- The protocol models were written alongside the RTL, not before it.
- The cell count after layout is about twice the plan's 50,000 (the router
  crossbar, the write-back buffer and the queue enable table with its eight
  write and lookup ports).
- `duplicates` still lists shape-alike runs in the RTL, the Murphi models and
  the report scripts, and the setup lines shared by the three simulation and
  proof scripts.
- The fresh-pointer forms of the `reset_core`, `reset_dq` and `mixed` runs
  left CI when those runs took on block recycling (the testbench allows twelve
  runs); `reset_close` still resets with fresh pointers. The testbench is now
  held as released, and no fault was found in it this release.
- The stepping's change script repeats the change count of the timing round's
  script (`duplicates`), because sharing it would change the released round's
  inputs.
- The wait for a write-back entry is bounded at 55 cycles by derivation
  (specification, section Tail state). In the probe's cases no head waited
  in issue longer than 28 cycles (run probe-01), and no traffic built to
  reach the bound was tried. The testbench's own limit in `one_bank` is 24 cycles on that run's
  traffic, which is not the bound.
- The stepping's testbench runs its new cases at the end of the `config` run,
  since the sign-off command allows a bench twelve runs. An 8'hC5 data cell
  wrongly taken for a mark setting is caught only through the `fr_request`
  checks, while enable settings are caught directly by probe packets.

## Working with the repository

You need these tools on the path:

- `signoff`, the project's sign-off command. Only its `SIGNOFF PASS` counts as
  signed off.
- The synthesis, layout, simulation and equivalence tools that the notes in
  `tools/` name, with their versions and the step each one runs. Everything that names
  them lives in `tools/`.
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
  Verilator, KLayout, SymbiYosys, and rumur (Debian package) for the protocol
  models.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs, in three groups side by side: sign-off's source checks (lock, design, bench, coverage, mutants) and the stepping's lock, design and bench checks on its patched copy; the base through placement with the equivalence proof of the placed netlist, sign-off's early run on the placed DEF, the floorplan check, the four-state reset simulation and the scan shift through every chain; the 1 GHz grade through placement with its proof, early run and floorplan check |
| `make bench` | The testbench's twelve runs on the RTL |
| `make model` | The two Murphi protocol models (outside CI) |
| `make synth floorplan place cts route final` | The layout flow, stage by stage; a stage runs again only when its inputs' content changes |
| `make checks` | Equivalence, scan shift through every chain, four-state reset simulation, and the targets that sign-off does not measure |
| `make eco` | The timing ECO of the routed base to 935 MHz, to GDS, under `build/eco/` |
| `make 1ghz-final` | The 1 GHz grade to GDS under `build/1ghz/`; any flow or check target takes the prefix `1ghz-` (`1ghz-place`, `1ghz-handoff`, `1ghz-final-checks`) |
| `make config-eco` | The configuration stepping: the patched copy in `build/config_eco/src/`, the synthesis of the patched RTL, and the change on the routed 935 MHz database to GDS; `config-eco-bench`, `config-eco-checks` and `config-eco-handoff` run its testbench, own checks and hand-off views |
| `make handoff`, `make eco-handoff`, `make 1ghz-handoff` | GDS, LEF, Liberty and SPEF by corner, netlist and stand-alone SDC by mode and corner of each revision under `build/handoff/`, read back against the outline and port budgets |
| `make signoff` | All four revisions to GDS, the own checks on each, the checksums of the layouts of 1.2, a whole sign-off run of each one after the other, and power by class (`scripts/signoff.sh`; 4 h 51 min for four revisions in the 1.2 release run) |
| `make mutant-proof` | The proof that the surviving mutant changes no output (outside CI) |
| `tests/run_bounds_probe.sh` | The directed cases behind the bounds and figures of the interface specification, section Performance, and of the specification, section Sizes, at each bank queue depth (outside CI, about 4 minutes; it prints figures and checks nothing) |
| `make floorplan-picture` | The floorplan picture above, from the routed base |

`build/` holds every result and is never committed. The design is flat, so no
separate flat timing across a hierarchy is needed: sign-off's timing is already
flat.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/macros/` has the SRAM behavioural models |
| `tb/`, `tests/` | Testbench, reference model and dequeue-side model, held as released; small benches for the own checks; `tests/cases/` holds the mutant patches and the registers at which the 935 MHz netlist must differ from the stepping |
| `model/` | Murphi models of the tail-state pipeline and the link records |
| `constraints/` | SDC for the functional and scan shift modes, and the functional periods of the ECO revision and the 1 GHz grade |
| `eco/` | The timing ECO round script, its settings and the ECO revision's design description; `eco/config/` holds the configuration stepping's RTL and testbench patches, change script, settings and design description |
| `flow/` | Floorplan, power grid, scan, clock tree, hand-off and report scripts, the flow settings and the 1 GHz grade's settings over them |
| `designs/` | The 1 GHz grade's design description |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations of the four revisions and their shared settings, the specification's locked limits, and the pending list |
| `scripts/` | `make signoff`'s steps, own checks, the views' read-back, power by class, the floorplan picture and the depth study |
| `doc/` | Specification, interface specification, integration notes, design review, protocol models |
| `runs/` | Table of runs (`runs/runs.csv`), sign-off figures (`runs/signoff.csv`) and a record of each deciding run |
