# Rawlins-CW cell writer

Rawlins-CW (`cell_writer`) is the enqueue cell writer of one egress quarter of
a 51.2 Tb/s traffic manager. In each cycle it takes up to eight cells on eight
valid/ready lanes, links each one into one of 256 queues built as linked lists
of four-cell blocks, and writes it to one of 16 buffer banks outside the block.
Queue state lives in eight tail banks, free blocks arrive from the dequeue side
through an asynchronous prefetch queue in two SRAMs, and a link record leaves
for every new block. The block is one flat ASAP7 layout with ten SRAM macros,
built for 900 MHz at SS (0.63 V, 100 C); a timing ECO takes it to 935 MHz.

![Floorplan of the routed base revision](doc/images/cell_writer_floorplan.png)

Rawlins-CW 1.0 is signed off on both revisions with the release bars. In a
clean clone of commit `2e8e6b1` with an empty `build/`,
`make signoff SIGNOFF_ARGS=--release` rebuilt both revisions from the RTL to
GDS, passed every own check on both final layouts, and ran both sign-off runs
with `--release`, each into its own folder, one after the other. Both ended in
`SIGNOFF PASS` (runs `release-01` and `release-eco-01`, run record Release
1.0), and their `record` check found every main figure within 2% of the
committed sign-off figures. The tag `v1.0` marks the commit that adds those
runs' records to `2e8e6b1`; it changes no design, constraint or flow file.
The layouts that the release run built are the same files, to the byte, as
those signed off before in runs `signoff-06` and `signoff-eco-03`. The items
under Open below remain.

## Targets and results

Every figure comes from the release run of commit `2e8e6b1`: its sign-off
runs, own checks and hand-off read-back. The last column names the run or the
own check. The layout runs are `final-09` (base) and `eco-04` (ECO round),
whose layouts the release run rebuilt unchanged, and the run records are in
`runs/`. Timing, power and drop figures that rest on the fake
SRAM views, which are typical only and abstract, are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core`, base | 900 MHz (1.111 ns), setup at SS with 5% OCV, hold at SS and FF | met: slack passed in both modes at every corner (36 items), setup +31.3 ps at SS, hold +8.7 ps at FF | release-01 |
| `clk_dq` | 800 MHz (1.25 ns) | met in the same checks | release-01, release-eco-01 |
| `clk_core`, ECO | 935 MHz (1.0695 ns), 33.3 ps setup uncertainty | met: slack passed in both modes at every corner (36 items), setup +15.6 ps at SS, hold +8.7 ps at FF; the configuration's own goal holds the period to 1.0695 ns | release-eco-01 |
| ECO changes | at most 4% of instances: sizes, Vt, buffers, local moves | 39 cells resized, 7 of them moved, no cell added (0.04%); frozen check passed with no change to ports, logic, clock tree, pins or outline | eco-04, release-eco-01 |
| Throughput, eight-cell bursts | at least 7.0 cells a cycle | 7.409 base, 7.419 ECO | bench `workload`, release-01 |
| Throughput, eight queues in eight tail banks | 8 cells a cycle | 8.000 | bench `banks8`, release-01 |
| Lane to bank write | at most 10 cycles | 8 | bench `banks8`, release-01 |
| Bank queue depth | 1 to 4, nearest 50,000 cells among those that meet throughput | 1 | depth study |
| Cells | about 50,000 (plan); the limits plan 100,000 | 79,169 after synthesis, 99,445 after layout | release-01, check_targets.py |
| Outline | 33,000 to 33,100 um2, near 1.5:1, 46% starting utilization | 148.608 x 222.480 um (33,062 um2, 1.497:1), 46.2% | release-01 (goals), check_targets.py |
| Vt mix | SLVT at most 25% of cells, both revisions | 4.0% base, 4.0% ECO | check_targets.py |
| Signal layers | M1 to M7, supply on M8 and M9 | met | release-01 (routing) |
| M7 reservation | a third of the tracks | 33.8% (784 of 2,322 in 49 stripes), open in the hand-off LEF | check_targets.py, hand-off read-back (release run) |
| Static IR drop | at most 2.5% a rail | base 1.52% (10.65 mV), ECO 1.54% (10.81 mV) (estimate) | release-01, release-eco-01 |
| Clock skew | under 40 ps at SS on each clock, registers and SRAM clock pins, final database with parasitics | `clk_core` 39.6 ps (its early spread; 21.8 ps at FF), `clk_dq` 15.4 ps, the same in both revisions; sign-off's skew between registers 27.7 ps | check_targets.py, release-01 |
| Scan | full scan, one clock a chain | 18,058 flops on 16 chains; the shift simulation passes on every chain of both revisions | scan-shift |
| DRC, LVS | no class of error beyond a stock block's | passed | release-01, release-eco-01 |
| Equivalence | netlists equal to the RTL | passed (equiv, rtl); both final netlists proved by the own check | release-01, release-eco-01, equivalence |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% and 100%; 29 of 30 (base) and 28 of 30 (ECO), 20 of 20 controls; survivor 17 is proved to change no output; survivor 15 of the ECO run is caught since the tag, 29 of 30 in both draws (below) | release-01, release-eco-01, mutant-01, mutant-02 |

## Status

The RTL is frozen at commit `bcab52b` (bank queue depth 1), and the outline
at 148.608 x 222.480 um with a core margin of 1.08 um. Four layout changes
led to this sign-off, each with its run record: the SRAM clock branches are
chosen by their timed arrival (cts-05), the M6 straps over the tail banks are
half as dense (final-08; 178 gcell edges over capacity at global route before,
42 in final-09), the net between each port and its buffer is held from the
tree stage on (signoff-05), and the ECO round runs in one-corner sessions and
pads no hold end that already meets (eco-03). The skew of `clk_core` meets
its 40 ps target by only 0.4 ps.

`make signoff` builds both revisions, runs the own checks on each final
layout and both sign-off runs, and fails only at the end with the list of
failed steps (record signoff-04). The two sign-off runs go one after the
other, because side by side they took more than the machine's 47 GB.
`SIGNOFF_ARGS=--release` makes them release runs, which compare their figures
with the committed ones; `SIGNOFF_ARGS=--record` writes those figures after a
change that moves them.

Open:

- Sign-off's `drc` judges a sample of the die's 10 um windows, as the tool
  does by default (69 of 345 in each release run). Five more draws of the
  base and one of the ECO revision passed (run drc-01), and the windows that
  no draw reached are unjudged. ASAP7 has no LVS device deck, so `lvs`
  traces metal to the cells' pins. SRAM figures are
  estimates on fake views.
- The skew of `clk_core` meets its 40 ps target by only 0.4 ps at SS.
- Mutant 15 (the odd prefetch macro's read clock inverted) survived in the
  ECO release run, caught only by chance. Since the tag, the starve run
  forces the reads that it corrupts, and the mutant checks of both
  configurations catch it (run mutant-02). These runs were `--only` runs of
  bench, coverage and mutants, not a new release run.
- The protocol models were written alongside the RTL, not before it.
- The cell count after layout is about twice the plan's 50,000 (the router
  crossbar, the write-back buffer and the queue enable table with its eight
  write and lookup ports).
- `duplicates` still lists shape-alike runs in the RTL, the Murphi models and
  the report scripts, and the setup lines shared by the three simulation and
  proof scripts; the port lists, scan queries and library reading are shared.
- The fresh-pointer forms of the `reset_core`, `reset_dq` and `mixed` runs
  left CI when those runs took on block recycling (the bench allows twelve
  runs); `reset_close` still resets with fresh pointers.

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
| `make ci` | The test command that CI runs: sign-off's source checks (lock, design, bench, coverage, mutants), synthesis through placement, the equivalence proof of the placed netlist, sign-off's early run on the placed DEF, the floorplan check, the four-state reset simulation and the scan shift through every chain (about 15 minutes) |
| `make bench` | The testbench's twelve runs on the RTL |
| `make model` | The two Murphi protocol models (outside CI) |
| `make synth floorplan place cts route final` | The layout flow, stage by stage; a stage runs again only when its inputs' content changes |
| `make checks` | Equivalence, scan shift through every chain, four-state reset simulation, and the targets that sign-off does not measure |
| `make eco` | The timing ECO of the routed base to 935 MHz, to GDS, under `build/eco/` |
| `make handoff`, `make eco-handoff` | GDS, LEF, Liberty and SPEF by corner, netlist and stand-alone SDC by mode and corner of each revision under `build/handoff/`, read back against the outline and port budgets |
| `make signoff` | Both revisions to GDS, the own checks on each, and a whole sign-off run of each (about 2 hours) |
| `make mutant-proof` | The proof that the surviving mutant changes no output (outside CI) |
| `make floorplan-picture` | The floorplan picture above, from the routed base |

`build/` holds every result and is never committed. The design is flat, so no
separate flat timing across a hierarchy is needed: sign-off's timing is already
flat.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/macros/` has the SRAM behavioural models |
| `tb/`, `tests/` | Testbench, reference model and dequeue-side model; small benches for the own checks; `tests/cases/` holds the mutant patches |
| `model/` | Murphi models of the tail-state pipeline and the link records |
| `constraints/` | SDC for the functional and scan shift modes, and the ECO revision's functional period |
| `eco/` | The timing ECO round script, its settings and the ECO revision's design description |
| `flow/` | Floorplan, power grid, scan, clock tree, hand-off and report scripts, and the flow settings |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations of both revisions and their shared settings, the specification's locked limits, and the pending list |
| `scripts/` | Own checks, the views' read-back, the floorplan picture and the depth study |
| `doc/` | Specification, interface specification, integration notes, design review, protocol models |
| `runs/` | Table of runs (`runs/runs.csv`), sign-off figures (`runs/signoff.csv`) and a record of each deciding run |
