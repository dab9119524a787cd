# Rawlins-CW cell writer

Rawlins-CW (`cell_writer`) is the enqueue cell writer of one egress quarter of
a 51.2 Tb/s traffic manager. In each cycle it takes up to eight cells on eight
valid/ready lanes, links each one into one of 256 queues built as linked lists
of four-cell blocks, and writes it to one of 16 buffer banks outside the block.
Queue state lives in eight tail banks, free blocks arrive from the dequeue side
through an asynchronous prefetch queue in two SRAMs, and a link record leaves
for every new block. The block is one flat ASAP7 layout with ten SRAM macros,
built for 900 MHz at SS (0.63 V, 100 C); a timing ECO later takes it to 935 MHz.

![Routed layout of cell_writer](doc/images/cell_writer_routed.png)

The base revision passes the sign-off command (`SIGNOFF PASS`, run
`signoff-03`). The ECO revision at 935 MHz passes it too (run
`signoff-eco-02`). The design as a whole is **not signed off**,
because the project's own clock skew target is missed, and because both
passes come from runs on kept copies of the layouts rather than from one
`make signoff` run from a clean checkout. The table and the pending list below
give what is met and what is still open.

## Targets and results

Figures come from the runs named in the last column; their records are in
`runs/`. Whole sign-off runs `signoff-02` and `signoff-03` judged the base
layout of run `final-07`, which the committed scripts build from RTL commit
`bcab52b`, and `signoff-eco-02` the ECO revision of run `eco-02` built on it. Timing, power
and drop figures that rest on the fake SRAM views, which are typical only and
abstract, are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core`, base | 900 MHz (1.111 ns), setup at SS with 5% OCV, hold at SS and FF | met: sign-off slack passed in both modes at every corner (36 items), setup +23.3 ps at SS, hold +6.7 ps at FF | signoff-03 |
| `clk_dq` | 800 MHz (1.25 ns) | met in the same checks | signoff-03 |
| `clk_core`, ECO | 935 MHz (1.0695 ns) | met: sign-off slack passed in both modes at every corner (36 items), setup +0.95 ps at SS, hold +8.6 ps at FF, 33.3 ps setup uncertainty | signoff-eco-02, eco-02 |
| ECO changes | at most 4% of instances, sizes, Vt, buffers, local moves | 127 resized, 338 buffers added (0.44%); frozen check passed | eco-02, signoff-eco-02 |
| Throughput, eight-cell bursts | at least 7.0 cells a cycle | 7.409 base, 7.419 ECO | bench `workload`, signoff-03, signoff-eco-02 |
| Throughput, eight queues in eight tail banks | 8 cells a cycle | 8.000 | bench `banks8` |
| Lane to bank write | at most 10 cycles | 8 | bench `banks8` |
| Bank queue depth | 1 to 4, nearest 50,000 cells among those that meet throughput | 1 | depth study |
| Cells | about 50,000 (plan); the limits plan 100,000 with a ceiling of 150,000 synthesized cells | 79,169 after synthesis (79,058 without buffers and ties), 100,640 after layout | depth study, signoff-03, final-07 |
| Vt mix | SLVT at most 25% of cells, both revisions | 2.7% base, 2.7% ECO | check_targets.py on final-07 and eco-02 |
| Floorplan | near 1.5:1, 46% starting utilization | 148.608 x 222.480 um (1.497:1), 46.2% | check_targets.py on final-07 |
| Signal layers | M1 to M7, supply on M8 and M9 | met (sign-off routing) | signoff-03 |
| M7 reservation | a third of the tracks | 33.8% (784 of 2,322 in 49 stripes) | check_targets.py on final-07 |
| Static IR drop | at most 2.5% a rail | base 1.45% VDD, 1.42% VSS; ECO 1.50% VDD, 1.47% VSS (estimate) | signoff-03, signoff-eco-02 |
| Clock skew (plan) | under 40 ps at SS | **57.7 ps** with the SRAM clocks at the tree stage; sign-off's skew between registers 26.1 ps | check_targets.py on final-07, signoff-03 |
| Scan | full scan, one clock a chain | 18,058 flops on 16 chains; shift simulation passes on every chain of both revisions | scan-shift on final-07 and eco-02 |
| DRC, LVS | no class of error beyond a stock block's | passed | signoff-03, signoff-eco-02 |
| Equivalence | netlists equal to the RTL | passed (equiv, rtl); placed netlist proved in CI; ECO netlist proved | signoff-03, signoff-eco-02, CI |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% and 100%; 96.7% of mutants, every control mutant; one survivor, which changes no output | signoff-03 |

## Status

The RTL is frozen at commit `bcab52b` (bank queue depth 1). From here on an
RTL change needs a reason from a report, a review or a failing test. The
floorplan outline is fixed at 148.608 x 222.480 um with a core margin of
1.08 um.

Whole sign-off run `signoff-03` (record `runs/signoff-03.rst`) gave
`SIGNOFF PASS` on the base revision: 29 checks passed, and frozen, antenna,
rebuilt, levels and faults had nothing to judge. Its `drc` check ran the deck
on 69 of the die's 345 windows, as the tool does by default, and ASAP7's `lvs`
traces metal to pins without a device deck. The run before it, `signoff-02`,
failed only on the pending rows of the drop that the new power grid had
cured.

The ECO revision (`make eco`, record `runs/eco-01-timing-round.rst`) is a
script on the routed base database that resizes, swaps Vt and buffers with
the clock tree held. Its second round, `eco-02`, touched 0.44% of the
instances, and whole run `signoff-eco-02` gave `SIGNOFF PASS` with 29 checks
passed, among them `frozen` with no change to ports, logic, clock tree, pins
or outline. The first ECO sign-off run failed `sdc` only, because 3% of the
ECO period (32.1 ps) is below the limit's 33.3 ps of setup uncertainty, which
the ECO's constraints now keep. Its setup margin at sign-off is +0.95 ps.
Hand-off views of both revisions are built by `make handoff eco-handoff`.

The project's own checks that miss a target stand in `signoff/pending` under
keys without a colon. The clock skew aim of 40 ps, counted over every clock
pin with the SRAMs, is missed with 57.7 ps. Two branch designs for the SRAM
clocks (runs final-05 and final-06) and a trial that shortens late branches
(run cts-04, 41.2 ps, not committed) have not met it, and by the same measure
the registers alone spread 40.5 ps.

Open beyond the pending list:

- The protocol models were written alongside the RTL, not before it.
- The testbench supplies every block pointer once and never recycles blocks,
  so the dequeue side's obligation to keep a queue's last block is covered
  by the link-record model alone.
- The ECO round's hold repair, run with both corners in one session, adds
  338 buffers where the fast corner alone reads no miss; the cause was not
  traced.
- The cell count after layout is about twice the plan's 50,000 (the router
  crossbar, the write-back buffer and the queue enable table with its eight
  write and lookup ports).

## Working with the repository

You need these tools on the path:

- `signoff`, the project's sign-off command. Only its `SIGNOFF PASS` counts as
  signed off.
- The synthesis, layout, simulation and equivalence tools that `tools/README.rst`
  names, with their versions and the step each one runs. Everything that names
  them lives in `tools/`.
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
  Verilator, KLayout, and rumur (Debian package) for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: sign-off's source checks (lock, design, bench, coverage, mutants), synthesis through placement, the equivalence proof of the placed netlist, sign-off's early run on the placed DEF, the floorplan check, the four-state reset simulation and the scan shift through every chain (about 22 minutes) |
| `make bench` | The testbench's twelve runs on the RTL |
| `make model` | The two Murphi protocol models (outside CI) |
| `make synth floorplan place cts route final` | The layout flow, stage by stage; a stage runs again only when its inputs' content changes |
| `make checks` | Equivalence, scan shift through every chain, four-state reset simulation, and the targets that sign-off does not measure |
| `make eco` | The timing ECO of the routed base to 935 MHz, to GDS, under `build/eco/` |
| `make handoff`, `make eco-handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of each revision under `build/handoff/` |
| `make signoff` | Both revisions to GDS, the own checks on each, then a whole sign-off run of each |

`build/` holds every result and is never committed. The design is flat, so no
separate flat timing across a hierarchy is needed: sign-off's timing is already
flat.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/macros/` has the SRAM behavioural models |
| `tb/`, `tests/` | Testbench and reference model; small benches for the own checks |
| `model/` | Murphi models of the tail-state pipeline and the link records |
| `constraints/` | SDC for the functional and scan shift modes, and the ECO revision's functional period |
| `eco/` | The timing ECO round script and the ECO revision's design description |
| `flow/` | Floorplan, power grid, scan, clock tree and report scripts, and the flow settings |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations of both revisions and their shared settings, the specification's locked limits, and the pending list |
| `scripts/` | Own checks and the depth study |
| `doc/` | Specification, interface specification, integration notes, design review, protocol models |
| `runs/` | Table of runs (`runs/runs.csv`) and a record of each deciding run |
