# Point Grouping Engine

The point grouping engine is the point-neighbourhood grouping block of an
automotive lidar perception SoC, implemented in ASAP7 at 1.0 GHz. It stores a
frame of up to 8,192 points in eight banks, finds for each query the first K
points within a radius in a fixed walk over the 27 voxels around it, passes
each through a 16x15 INT8 layer and max-pools them into one 16-channel row.
Eight hardened partitions (`pge_bank`, five SRAMs each) sit around a top level
(`pge_top`) that holds the packet decoder, the query dispatcher, an 8x8
crossbar and the output collector.

![Routed top](runs/pge_top_reset.png)

*Routed `pge_top` of release 1.1 (top-6; top-7 of release-1.1 gives the same picture byte for byte, cells only), 670.4 x 407.4 um:
the eight partitions in blue, the crossbar red, the collector orange, the
decoder green, the dispatcher purple, the ingest skid buffer olive at the
west edge, the output skid buffer brown, the query port registers cyan at
the north edge of the centre channel, and repair and hold buffers grey.*

## Targets and results

The table gives each target of the specification against the measured
figure of release 1.1 and the run that gave it. Run names are those of the
run table, Runs of the Engine. release-1.1 is `make signoff
SIGNOFF_ARGS=--release` at commit `717e118`, which built the partition
(bank-13) and the top (top-7) from synthesis to GDS on a clean build folder
and ran the sign-off command at both levels and the project's own checks.
Its figures equal those that runs/signoff.csv records, as its record check
compared. Figures through an SRAM rest on its typical-only model and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the record check | release-1.1 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the record check | release-1.1 |
| Setup, partition, SS | no violation at 1.0 GHz | +28.9 ps, extracted | release-1.1 |
| Hold, partition, SS / TT / FF | no violation | +32.6 / +20.2 / +7.7 ps | release-1.1 |
| Setup, top, SS | no violation at 1.0 GHz | +15.1 ps, `query_data[31]` into `query_ready`; +90.9 ps at TT, +119.0 ps at FF | release-1.1 |
| Hold, top, SS / TT / FF | no violation | +5.8 / +9.0 / +8.2 ps, both modes | release-1.1 |
| Flat setup and hold, SS and FF | no violation | all four sessions pass: func SS setup +15.1 ps, hold +5.8 / +7.0 / +29.2 / +8.2 ps at func SS, func FF, shift SS, shift FF | flat-11, in release-1.1 |
| Reset input | paths from `rst_n` within its 500 ps budget | 4 endpoints, worst setup +60.6 ps at SS (`u_group_skid/out_valid`), worst hold +47.4 ps at FF | `make reset-paths` on top-7 and bank-13 |
| Lane throughput | at most 1.05 x 240/MACs cycles per neighbour | 30.995 at 8 MACs (ratio 1.033) | release-1.1, workload bench run |
| Bank read latency | at most 8 cycles, equal for all banks | 8 for all eight | `scripts/bank_latency.sh` in release-1.1 |
| Partition cells | planned 26,000 | 42,489 synthesized, 47,259 routed | release-1.1 (bank-13) |
| Top own cells | planned 17,000 | 27,384 synthesized, 37,073 routed | release-1.1 (top-7) |
| Partition utilization | 54% within 2 points, routed | 54.19% | release-1.1 |
| Partition aspect | at most 1.5 | 1.04 (160.1 x 153.6 um) | `make bank-routed-check` in release-1.1 |
| Top outline | about 1.6:1, channels at most 12 um | 670.4 x 407.4 um (1.65:1), 10.008 um channels | `make top-outline-check` in release-1.1 |
| Scan chains | at most 2,500 flops | 32 partition chains of 1,925 or 1,926 flops and 4 top chains of 1,840 or 1,841, all flushed | `make scan-flush-final` in release-1.1 |
| SLVT share | at most 35% per level | 0.34% partition (161 of 47,259), 0.02% top (7 of 37,073) | `scripts/vt_share.py` in release-1.1 |
| Port skew | port registers within 50 ps of the mean clock arrival | top 44.8 ps at SS (`u_ingest_skid/out_valid`), partition 20.0 ps | release-1.1 |
| Static IR drop | 0.5% partition, 2.5% top | 0.316% partition, 2.35% (VDD) and 2.44% (VSS) top | release-1.1 |
| Clock slew at TT | at most 60 ps | 23.0 ps partition, 51.4 ps top | release-1.1 |
| Power at TT, workload | none | 368.3 mW engine, 45.0 mW a partition (estimate) | release-1.1 |
| Coverage | 90% lines and branches | 99.5% lines, 99.4% branches | release-1.1 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30 (90%), 20 of 20 control | release-1.1 |
| Four-state reset | no unknown control output | 0 unknown samples in 1,000 cycles | `scripts/four_state.sh` in release-1.1 |

## Status

Release 1.1 is commit `717e118`, and it is signed off. release-1.1 ran `make signoff SIGNOFF_ARGS=--release
SIGNOFF_CORES=12 SIGNOFF_BANK_CORES=7` at that commit with an empty build
folder. It built the partition (bank-13) and the top (top-7) from
synthesis to GDS, both levels gave SIGNOFF PASS with the release bars, and
every own step passed (`signoff: 13 passed, 0 failed`, 4 h 38 min).
bank-13 and top-7 repeated bank-12 and top-6, whose sign-off runs wrote
runs/signoff.csv. The release note is Point Grouping Engine: Release Note
in doc/, and the runs are recorded in Run Record: Reset Entry at the Ports,
section 4. The commits after it on main change documents and add
`make reset-paths`, and no flow stage.

Release 1.0 is commit `4b49667`, signed off by release-1 (Point Grouping
Engine: Release Note, section 2). Its late ECO stage,
`flow/scripts/top_late_eco.tcl`, repaired release 1.0's routed top and is
not needed by release 1.1's layout. It stays in the tree, off by default
(`TOP_LATE_ECO=0`) and outside CI, and it runs at commit `4b49667`.

What release 1.1 changes, with its runs (Run Record: Scan Hold Buffers, Run
Record: Reset Entry at the Ports):

- The registers that drive `ingest_ready`, `query_ready` and `group_valid`
  also clear on `rst_n` from its pin, so no port takes a transfer after the
  first edge that samples `rst_n` low (Interface, section 9). This RTL change
  after freeze comes from a failing test: the bench run `reset_entry` fails
  on the earlier RTL and all twelve runs pass now. The placement stage moves
  those three registers, with the gates that feed only them, onto the way
  between the reset pin and their port. `make reset-paths` times every path from `rst_n` within its 500 ps budget (worst +60.6 ps setup at SS, +47.4 ps hold at FF).
- Both levels restitch their chains along the built clock tree, and hold is
  repaired by path class (Specification, sections 8 and 11). The engine
  holds 22,174 hold buffers against release 1.0's 111,794.
- The partition's outline is 153.63 um high (54.19% routed), and its port
  budgets were derived again on release 1.1's placed top.
- The top's patch stage puts a repeater halfway along each net over the
  slew limit on extracted wires, and the final stage swaps the driver of a
  net still over it to its SLVT twin.

## Open items

- One of the partition's 28 committed port budgets is exceeded on the
  placed top of top-6 and top-7 (`make bank-budgets-report`: 27 of 28 pass;
  load input maximum 431.7 ps against 430 ps at `u_bank_7/load_valid`).
  Flat timing of the routed design passes every crossing (flat-11).
- Three mutants survive the sign-off bench, two of them on the MAC array's
  reset values; no effect at the ports was found on reading, and no formal
  check was run (Run Record: Mutant Runs, section 5).
- `make signoff` builds neither the top's views nor the main build's
  budgets report, so `make handoff` stopped at the end of release-1.1.
  After `make top-views` and `make bank-budgets-report` on the same build
  it built the hand-off set at commit `4bb86a0` (flow inputs equal to
  `717e118`'s): 65 files, 1.22 GB, with its MANIFEST.
- The scan hop probe (`scripts/scan_hops.tcl`) cannot time the top's
  relinked final database, whose SPEF names no longer match, and fails
  there; the top's shift hold comes from sign-off and flat timing.
- DRC at the top is sampled by the sign-off command, and the SRAMs have a
  typical view only, so every figure through a macro is an estimate.
- The partition's clock tree spread was left as it is.

Earlier passes of both levels and their faults are recorded in the run
records under runs/. RTL freeze is declared at commit `5151e37`, and any
later RTL change needs its reason from a report, a review or a failing
test.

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
its final stage without the ECO round, `TOP_LATE_ECO=1` runs the late ECO
that release 1.0 used, and `TOP_PATCH=0` skips the patch stage), `make
flat-timing`, `make reset-paths`, which lists every path from `rst_n` in
flat timing of the functional mode at both corners and fails on a miss or
on a port register that no path reaches, `make slvt-swap-test`,
`make bank-budgets-report`, which derives the
partition's budgets from a placed top and checks them against the committed
ones, `make signoff`, which rebuilds every level to GDS and runs the sign-off
command at both levels and the project's own checks, the checks beside the
top's sign-off run (`SIGNOFF_ARGS=--record` writes the sign-off figures to
runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies the release bars and
compares the figures with that record), and `make handoff`,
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
| `doc/` | Specification, interface, design review, integration notes, release note |
| `runs/` | Run table, run records and layout pictures |
