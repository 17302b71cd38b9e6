# Point Grouping Engine

The point grouping engine is the point-neighbourhood grouping block of an
automotive lidar perception SoC, implemented in ASAP7 at 1.0 GHz. It stores a
frame of up to 8,192 points in eight banks, finds for each query the first K
points within a radius in a fixed walk over the 27 voxels around it, passes
each through a 16x15 INT8 layer and max-pools them into one 16-channel row.
Eight hardened partitions (`pge_bank`, five SRAMs each) sit around a top level
(`pge_top`) that holds the packet decoder, the query dispatcher, an 8x8
crossbar and the output collector.

![Placed partition](runs/pge_bank_placed.png)

*Placed `pge_bank` (run bank-place-3), 160 x 158 um: SRAMs in grey along the
north edge, the store in blue, the probe green, the MAC array red, pooling
orange, weights and lane control olive, pin registers along the south edge.*

![Routed top](runs/pge_top_routed.png)

*Routed `pge_top` (clean rebuild rebuild-3 at `16c7e5f`, cells only),
670 x 417 um: the eight
partitions in blue, the crossbar red, the collector orange, the decoder
green, the dispatcher purple, the query port registers cyan at the north edge
of the centre channel, and repair and hold buffers grey.*

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that gave it. Run names are those of runs/runs.rst. The
partition's figures come from its whole sign-off run at commit `0524556`
(bank-route-3); bank-route-4 rebuilt it at `7d10d7e` with the same final
report, and the clean rebuild rebuild-1 at `c04df09` gave a routed database,
netlist and views byte-identical to bank-route-4's. The top's figures come
from top-route-9, built by make at commit `26c706c` and run through the
whole sign-off command at commit `1bfe0fb` (build/signoff/pge_top), and
flat timing from flat-7 on top-route-9 and bank-route-4. The top's flow has
changed since (clock trunk, slew limit, scan ports, patch stage), and no
routed top of the current flow has passed sign-off yet, so the top's
figures are those of the earlier flow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | bank-route-3 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass (whole run, 13 jobs, 6,508 s) | top-route-9 |
| Setup, partition, SS | no violation at 1.0 GHz | +37.3 ps, extracted | bank-route-3 |
| Hold, partition, SS / TT / FF | no violation | +35.5 / +25.0 / +13.6 ps | bank-route-3 |
| Setup, top, SS | no violation at 1.0 GHz | +5.8 ps at sign-off, `u_collector/count[1][7]` into `u_group_skid/out_data[69]` | top-route-9 |
| Hold, top, SS / TT / FF | no violation | +22.9 / +18.2 / +9.5 ps at sign-off, both modes | top-route-9 |
| Flat setup and hold, SS and FF | no violation | all four sessions pass: func SS setup +5.8 ps, hold +1.2 / +3.4 / +7.9 / +3.4 ps at func SS, func FF, shift SS, shift FF | flat-7 (runs/flat_timing.rst) |
| Lane throughput | at most 1.05 x 240/MACs cycles per neighbour | 30.995 at 8 MACs (ratio 1.033) | signoff bench, workload |
| MACs per lane | 8 to 24, nearest 26,000 partition cells | 8 (42,489 synthesized cells) | bank_outline.rst |
| Bank read latency | at most 8 cycles, equal for all banks | 8 for all eight | scripts/bank_latency.sh |
| Partition cells | planned 26,000, synthesized bound 52,000 | 42,489 synthesized, 56,354 routed | bank-route-3 |
| Top own cells | planned 17,000 | 27,314 synthesized (`synth_cells` of the sign-off run, bound 34,000), 54,825 routed, taps and fill aside | top-route-9 |
| Partition utilization | 54% within 2 points, routed | 55.28% | bank-route-3 |
| Partition aspect | at most 1.5 | 1.01 (160.1 x 158.2 um) | bank-route-3 |
| Top outline | about 1.6:1, channels at most 12 um | 670.4 x 416.6 um (1.61:1), 10 um channels | scripts/check_top_outline.py |
| Scan chains | at most 2,500 flops | 36 top chains of 1,840 to 1,926 flops and 4 per partition of 1,925 and 1,926, all flushed | scripts/scan_flush.sh on top-route-9 and bank-route-4 |
| SLVT share | at most 35% per level | 0.3% partition, 0.22% top (122 of 54,825 cells) | bank-route-3, top-route-9 |
| Port skew, top | port registers within 50 ps of the mean clock arrival | 45.1 ps at SS (`u_ingest_skid/out_data[121]`), 38.2 ps at TT and 37.0 ps at FF (`u_collector/lane_row_credit[3]`), none of 466 over | top-route-9 |
| Static IR drop | 0.5% partition, 2.5% top | 0.313% partition, 2.27% top on each rail | bank-route-3, top-route-9 |
| Clock slew at TT | at most 60 ps | 25.7 ps partition, 48.2 ps top (`u_collector/lane_row_credit[3]`) | bank-route-3, top-route-9 |
| Coverage | 90% lines and branches | 99.5% lines, 99.4% branches, no exclusion | CI at `0524556` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | mutants at `5151e37` |
| Four-state reset | no unknown control output | 0 unknown samples in 1,000 cycles | scripts/four_state.sh |

## Status

The design is not signed off at the current commit.

The partition signs off on the clean rebuild: its whole sign-off run at
commit `adfc4d5` (`make signoff-bank SIGNOFF_ARGS=--record` in the rebuild
clone) gives SIGNOFF PASS with the figures of the table, on a routed
database that is byte-identical to bank-route-4's (Run Record: Clean
Rebuild).

The top passed the whole sign-off command once, as top-route-9 at commit
`1bfe0fb` (29 checks, LVS, DRC and IR drop among them), with flat timing
closing at both corners in both modes (flat-7). That top was assembled
stage by stage by an earlier flow, and the table's top figures still come
from it.

The clean rebuild of the top, rebuild-3, reached GDS with no routing
violation. The sign-off command on it, run over every check but DRC, LVS
and the RTL-only and project checks, failed three items (Run Record: Clean
Rebuild, section 4):

- setup at SS, -13.3 ps on 14 `query_data` inputs, because the final stage
  chose the port reference register before the parasitics were read and
  saw +6.3 ps there;
- clock slew at TT, 125.6 ps against 60 at one flop that the clock tree
  stage had hung on a branch net;
- slew, 373.4 ps against 320 on the last channel hop of one scan input.

A patch stage on the routed top and a changed final stage answer them
(commits `08f502d` to `6109d39`). rebuild-4 ran them in the same clone. The
first two versions of the patch stage failed in detailed routing. The third,
which routes every signal and clock wire again, ended with 0 routing
violations and 0 slew violations in 4,605 s. Its final stage made 140 SLVT
swaps and read setup +15.1 ps at SS, hold +28.3 / +5.9 ps at SS / FF and no
slew violation (flow figures), and the flow went on to GDS. On that database
the routed outline check (6 of 6) and the SLVT share (142 of 46,538 top
cells, 0.31%) pass. The sign-off command has not run on it yet.

The changed final stage was first tried by hand on the second version's
database. There the sign-off command's slack, electrical and clocks checks,
run alone, all passed: setup +17.2 ps at SS, hold +5.6 ps at FF, clock slew
at TT 27.9 ps at most (Run Record: Clean Rebuild, section 5).

Open items:

- The top's whole sign-off run and flat timing on rebuild-4, then
  `make signoff` at one commit with both levels passing.
- Two mutants of the MAC array's reset values survive the sign-off bench;
  no effect at the ports was found on reading, and no formal check was run
  (runs/mutants.rst, section 5). The macro select survivor is caught by the
  four-state run.
- The partition's committed budgets are exceeded by three maxima on the
  rebuild's placed top (`make bank-budgets-report`: 25 of 28 pass; load
  credit output -28.1 ps, lane query input -15.4 ps, reset input -26.6 ps).
  Flat timing of the routed design is the judge; it passed in flat-7 and
  has not run on the clean rebuild.
- The partition's own clock tree spread (207 to 297 ps at SS) was left as
  it is.
- About 93,000 of the engine's 119,558 hold buffers sit on scan inputs
  (Specification, section 1.1).
- DRC is sampled by the sign-off command. A second draw (seed 7) passed for
  the partition. The top's second draw was started on rebuild-3 and stopped
  after 264 of its 572 windows, before the patch changed the GDS.
- Release 1.0 and the hand-off set wait for a signed-off clean rebuild.

The top's flow since `41ac81a` differs from that of top-route-9 in four
ways, each tried on top-route-6's placement against a control run (Run
Record: Top Closure): a clock trunk from the pin up the centre channel and
along the spine to one tap per partition column; the library's 320 ps slew
limit in both top SDCs; each partition's scan ports at the die edge in the
side channel next to it; and timing repair at global route outside
incremental routing.

RTL freeze is declared at commit `5151e37`, whose change keeps the output
port's ready out of the skid buffer's clock gates (runs/top_signoff.rst).
Any later RTL change needs its reason from a report, a review or a failing
test. Earlier passes of the top (top-route-2 to top-route-9) and their
faults are recorded in runs/top_signoff.rst.

## Using the repository

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's tests, checks that the committed cases equal freshly
generated ones, runs the testbench at both levels, the mutant and coverage
runs, the bank latency script, the four-state reset simulation, the flow of
the partition through placement with its floorplan check, scan flush and
SLVT share, and the early sign-off of both levels. Other targets:
`make bench`, `make mutants`, `make coverage`, the flow stages
(`make bank-place`, `bank-final`, `bank-views`, `top-place`, `top-route`,
`top-patch`, `top-gds`, `top-views`; `TOP_ECO=0` takes the routed top to
its final stage without the ECO round), `make flat-timing`, `make slvt-swap-test`,
`make bank-budgets-report`, which derives the
partition's budgets from a placed top and checks them against the committed
ones, `make signoff`, which rebuilds every level to GDS and runs the sign-off
command at both levels and the project's own checks (`SIGNOFF_ARGS=--record`
writes the sign-off figures to runs/signoff.csv), and `make handoff`,
which packages the hand-off set with its manifest into build/handoff.

Tools needed, all installed on the build machine and not by this repository:
the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as
signed off), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.
`.ci/run` installs make, rsync and pytest.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | The self-checking testbench |
| `model/` | The Python reference model and the case generator |
| `tests/` | Generated cases, own benches and simulation models |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `scripts/` | Own checks: latency, floorplan, pictures |
| `signoff/` | Sign-off configuration, the locked limits and pending items |
| `designs/` | Design descriptions for the sign-off command |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table, run records and layout pictures |
