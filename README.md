# Point Grouping Engine

The point grouping engine is the point-neighbourhood grouping block of an
automotive lidar perception SoC, implemented in ASAP7 at 1.0 GHz. It stores a
frame of up to 8,192 points in eight banks, finds for each query the first K
points within a radius in a fixed walk over the 27 voxels around it, passes
each through a 16x15 INT8 layer and max-pools them into one 16-channel row.
Eight hardened partitions (`pge_bank`, five SRAMs each) sit around a top level
(`pge_top`) that holds the packet decoder, the query dispatcher, an 8x8
crossbar and the output collector.

![Routed top](runs/pge_top_routed.png)

*Routed `pge_top` of release 1.0 (rebuild-4, cells only), 670 x 417 um: the
eight partitions in blue, the crossbar red, the collector orange, the
decoder green, the dispatcher purple, the query port registers cyan at the
north edge of the centre channel, and repair and hold buffers grey.*

## Targets and results

The table gives each target of the specification against the measured
figure and the run that gave it. Run names are those of the run table, Runs
of the Engine. The sign-off figures come from rebuild-5, `make signoff
SIGNOFF_ARGS=--record` at commit `5f1727b` on the clean rebuild's databases
(top rebuild-4, partition rebuild-1, byte-identical to bank-route-4), which
wrote runs/signoff.csv. release-1, the release run at commit `4b49667`, gave
the same figures at both levels, as its record check compared. Figures
through an SRAM rest on its typical-only model and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, 29 with the record check | rebuild-5, release-1 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, 30 with the record check | rebuild-5, release-1 |
| Setup, partition, SS | no violation at 1.0 GHz | +37.3 ps, extracted | rebuild-5 |
| Hold, partition, SS / TT / FF | no violation | +35.5 / +25.0 / +13.6 ps | rebuild-1 (SS, TT), rebuild-5 (FF) |
| Setup, top, SS | no violation at 1.0 GHz | +16.9 ps, `query_data[30]` into its pin register; +96.4 ps at TT, +131.4 ps at FF | rebuild-5 |
| Hold, top, SS / TT / FF | no violation | +28.3 / +16.6 / +5.9 ps, both modes | rebuild-5 |
| Flat setup and hold, SS and FF | no violation | all four sessions pass: func SS setup +16.9 ps, hold +27.4 / +5.9 / +38.7 / +14.9 ps at func SS, func FF, shift SS, shift FF | flat-8, release-1 |
| Lane throughput | at most 1.05 x 240/MACs cycles per neighbour | 30.995 at 8 MACs (ratio 1.033) | rebuild-5, workload bench run |
| MACs per lane | 8 to 24, nearest 26,000 partition cells | 8 (42,489 synthesized cells) | Run Record: Partition Size, MAC Count and Outline |
| Bank read latency | at most 8 cycles, equal for all banks | 8 for all eight | `scripts/bank_latency.sh` in release-1 |
| Partition cells | planned 26,000 | 42,489 synthesized, 56,354 routed | rebuild-1, bank-route-3 |
| Top own cells | planned 17,000 | 27,314 synthesized (`synth_cells`), 46,538 placed and routed | rebuild-5 |
| Partition utilization | 54% within 2 points, routed | 55.28% | bank-route-3 |
| Partition aspect | at most 1.5 | 1.01 (160.1 x 158.2 um) | bank-route-3 |
| Top outline | about 1.6:1, channels at most 12 um | 670.4 x 416.6 um (1.61:1), 10.008 um channels | `scripts/check_top_outline.py` on rebuild-4 |
| Scan chains | at most 2,500 flops | 32 partition chains of 1,925 or 1,926 flops and 4 top chains of 1,840 or 1,841, all flushed | `scripts/scan_flush.sh` on rebuild-4, release-1 |
| SLVT share | at most 35% per level | 0.28% partition (160 of 56,354), 0.31% top (142 of 46,538) | `scripts/vt_share.py` on rebuild-4, release-1 |
| Port skew, top | port registers within 50 ps of the mean clock arrival | 44.2 ps at SS, 36.7 ps at TT, 32.4 ps at FF (`u_ingest_skid/out_valid`), none of 466 over | rebuild-5 |
| Static IR drop | 0.5% partition, 2.5% top | 0.313% partition, 2.27% top on each rail | rebuild-1, rebuild-5 |
| Clock slew at TT | at most 60 ps | 25.7 ps partition, 29.6 ps top (`u_decoder/load_valid[5]`) | rebuild-1, rebuild-5 |
| Power at TT, workload | none | 368.0 mW engine, 44.9 mW a partition, 8.4 mW top's own cells (estimate) | rebuild-5 |
| Coverage | 90% lines and branches | 99.5% lines, 99.4% branches | rebuild-5 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | rebuild-5 |
| Four-state reset | no unknown control output | 0 unknown samples in 1,000 cycles | `scripts/four_state.sh` in release-1 |

## Status

Release 1.0 is commit `4b49667`, and it is signed off. At that commit,
release-1 ran `make signoff SIGNOFF_ARGS=--release` in the clean rebuild's
clone, whose flow stages kept their content stamps. Both levels gave
SIGNOFF PASS with the release bars, and every own step passed
(`signoff: 13 passed, 0 failed`, 2 h 28 min). `make handoff` then built the hand-off set from the same
databases (65 files, 1.26 GB, in build/handoff with its MANIFEST). The release note is Point Grouping Engine:
Release 1.0 in doc/, and the runs are recorded in Run Record: Clean
Rebuild, sections 7 to 9. The commits after it on main prepare release
1.1 and change the flow, so the figures of the table above are rebuilt from
release 1.0's own checkout, not from main.

### Release 1.1, in progress

Release 1.1 recovers the hold buffers on scan paths, closes the partition
against budgets from its final placed top, and closes the three stream
ports at the first edge of a reset. What landed on main, with its runs (Run
Record: Scan Hold Buffers, Run Record: Reset Entry at the Ports):

- The registers that drive `ingest_ready`, `query_ready` and `group_valid`
  also clear on `rst_n` from its pin, so no port takes a transfer after the
  first edge that samples `rst_n` low (Interface, section 9). This RTL change
  after freeze comes from a failing test: the new bench run `reset_entry`
  fails on the earlier RTL and all twelve runs pass now (`make bench`);
  `make mutants` passes with the same three survivors. The placement stage
  moves those three registers, with the gates that feed only them, onto the
  way between the reset pin and their port. The top built with them
  (top-4, then top-6) meets timing on these paths, and it is not signed off (below).

- The cause, read from release 1.0's partition flow run again (hold-ref) and
  from the top's tree stage (topj): the chains were stitched by location
  across leaf nets and clock gates, and hold repair padded every endpoint,
  scan hops included, to one margin above the 14.3 ps that a hop on one
  leaf holds without a buffer. Review rows H1 to H6 hold the findings.
- Both levels restitch their chains along the built clock tree, and hold is
  repaired by path class (Specification, sections 8 and 11). The top's ECO
  applies the crossing registers' extra hold uncertainty to the paths from
  the partitions only, and the tree stage puts no delay buffer between the
  clock pin and the trunk.
- The partition's outline is 153.63 um high (54.20% routed), and its
  budgets were derived again on release 1.1's placed top, with seven classes
  widened by their measured drift. On the top placed with the closed
  partition's views, `make bank-budgets-report` passes 28 of 28 (main build,
  commit `90ab871`).

The closed partition is hold-3 (commit `90ab871`). The sign-off command's
whole run of it passed every check but the record check, which compares
with release 1.0's recorded figures and passes only once release 1.1 is
recorded. Later commits change the partition's tree stage scripts (the
chain trace for the top, a comment) without changing its result, but its
content stamps move, so a rebuild runs it again from that stage.

| Figure | Release 1.0 | hold-3 |
|---|---|---|
| Routed cells | 56,354 | 47,288 |
| Hold buffers | 11,880 | 2,563 |
| Buffers on scan inputs | 10,505 | 938 (target at most 980) |
| Cell area | 7,206.3 um² | 6,548.1 um² |
| Die area | 25,324 um² | 24,589 um² |
| Utilization, routed | 55.28% | 54.20% |
| Setup at SS | +37.3 ps | +38.5 ps |
| Hold at SS / TT / FF | +35.5 / +25.0 / +13.6 ps | +33.0 / +22.3 / +13.3 ps |
| Power at TT, workload | 44.945 mW | 44.870 mW (estimate) |
| IR drop | 0.313% | 0.318% |

The top was built with hold-3's views to global route (top-1, setup +6.2
ps at SS, hold +9.6 ps at FF, no overflow, 36,013 own cells against release
1.0's 46,538, 1,095 buffers named `hold` against 11,866, and 49 buffers on
scan hops). A judging run on the views of the earlier partition run (topj)
took the top's ECO stage with the new crossing pass: 149 hold buffers there
against 5,864 in rebuild-3, setup +19.9 ps at SS and hold +13.7 ps at FF
after repair, and 311 buffers on the top's scan hops against 10,129 (Run
Record: Scan Hold Buffers, section 6).

The partition was rebuilt from synthesis at commit `7af4b3a` (bank-11):
47,259 cells, 914 buffers on scan inputs, setup +28.9 ps at SS, hold +32.6
/ +20.2 / +7.7 ps at SS / TT / FF, 54.19% routed. The sign-off command's
whole run of it passed 28 checks and failed only the record check, which
compares with release 1.0's figures (Run Record: Scan Hold Buffers, section
7). Its own checks (scan flush, SLVT share 0.34%, routed floorplan check)
pass.

The partition's sign-off ran again on bank-11 at commit `54132a2` with
`--record` (`make signoff-bank`, 5 jobs) and gave SIGNOFF PASS with 28
checks. It wrote the partition's figures to runs/signoff.csv, whose top
rows are still release 1.0's.

The top with the reset repair was built from synthesis to GDS again on a
new machine, together with the partition (bank-12, which repeated bank-11's
figures, and top-5 and top-6; Run Record: Reset Entry at the Ports, section
3). top-5 (commit `f5cfd8e`) repeated top-4 up to the ECO stage, and its
patch stage left four pins over the 320 ps slew limit. Commit `d713394`
puts a repeater halfway along each net over the limit on extracted wires
in the patch stage, and commit `97e3245` swaps the driver of a net that is
still over the limit to its SLVT twin in the final stage. top-6 took both
from top-5's ECO database. The figures below are from top-6 and its own
checks, with the partition bank-12.

| Figure | top-6 | Run |
|---|---|---|
| Setup, SS | +13.9 ps | final stage, own extraction |
| Hold, SS / FF | +6.9 / +7.6 ps | final stage, own extraction |
| Slew | 0 pins over 320 ps | final stage, own extraction |
| Flat timing | all four sessions pass, func SS setup +15.1 ps, hold +5.8 / +7.0 / +29.2 / +8.2 ps at func SS, func FF, shift SS, shift FF | flat-10 (`make flat-timing`) |
| Outline and channels | 670.4 x 407.4 um, channels 10.008 um | `make top-outline-check` |
| Scan flush | 4 partition and 36 top chains flushed | `make scan-flush-final` |
| Buffers on the top's scan hops | 398 of 7,359 hops (release 1.0: 10,129) | `scripts/scan_hops.tcl` on the final database and its SPEF |
| Partition sign-off | SIGNOFF PASS, 28 checks, figures equal to those recorded | sign-off command on bank-12 with `--record`, commit `f5cfd8e`, 796 s |
| Top sign-off | stopped after about 3,400 s, no verdict; the 22 checks that had ended passed, electrical (worst slew 313.3 ps) and slack (setup +15.1 / +90.9 / +119.0 ps, hold +5.8 / +9.0 / +8.2 ps at SS / TT / FF) among them | sign-off command with `--record`, commit `cdb646c`, 12 jobs |
| Own checks | flat timing, routed floorplan, outline, scan flush, SLVT share (top 0.02%, partition 0.34%), four-state, bank latency (8 cycles), SLVT swap test: all pass | the steps of `make signoff`, run one by one beside the top's sign-off |

top-6 is not signed off. Its sign-off run was stopped before drc, routing,
clocks, levels and the other late checks had ended, so it gave no verdict
and its figures are not in runs/signoff.csv. The scan hop script read 8
hops of top-6 below 0 ps of hold (at worst -24.0 ps), where the final stage
and flat timing read no hold miss; that difference was not traced.

Still open for release 1.1: a whole sign-off run of the top that ends in
SIGNOFF PASS, then `make signoff` with `--record` and `--release` at one
commit and `make handoff`. The release note has no release 1.1 yet.


Closed since the earlier sign-off of top-route-9:

- `make signoff` rebuilds both levels at one commit. The clean rebuild took
  five runs in one clone (rebuild-1 to rebuild-5), each resuming from the
  first stage whose inputs changed, and its figures are in runs/signoff.csv.
- The top's clock is a trunk from the pin up the centre channel and along
  the spine to one tap per partition column, with the partitions one stage
  above the tap (Specification, section 6). The routed top holds 11,866
  hold buffers against 19,630 and 46,538 cells against 54,825.
- The 320 ps slew limit stands in both top SDCs, and a patch stage on the
  routed top repairs slew on extracted wires and moves registers off branch
  clock nets. The sign-off run reads no slew over the limit and 29.6 ps of
  clock slew at TT.
- Each partition's scan ports sit at the die edge beside it, and the top's
  chains run out from and back to the centre channel.
- Flat timing of the clean rebuild passes at both corners in both modes.

Open items of release 1.0:

- Two mutants of the MAC array's reset values survive the sign-off bench;
  no effect at the ports was found on reading, and no formal check was run
  (Run Record: Mutant Runs, section 5). The macro select survivor is caught by the
  four-state run.
- The partition's committed budgets are exceeded by three maxima on the
  rebuild's placed top (`make bank-budgets-report`: 25 of 28 pass; load
  credit output -28.1 ps, lane query input -15.4 ps, reset input -26.6 ps).
  Flat timing of the routed design is the judge, and it passes (flat-8).
  Release 1.1's budgets pass 28 of 28 on its own placed top.
- The partition's own clock tree spread (207 to 297 ps at SS) was left as
  it is.
- About 88,000 of the engine's 111,794 hold buffers sit on scan inputs
  (Specification, section 1.1). Release 1.1's partition holds 938 on its
  scan inputs.
- The top's tree stage takes the clock pin's own net for the root of a
  register tree, so five delay buffers stand between the pin and the trunk.
  They delay every sink alike and were left in place (Specification,
  section 6). Main's tree stage no longer inserts them (topj).
- DRC is sampled by the sign-off command on 572 of the top's 2,856 windows.
  A second draw with seed 7 passed at both levels (Run Record: Clean
  Rebuild, sections 2 and 9).
- The SRAMs have only a typical view, so every figure through a macro is an
  estimate.
- A comment in release 1.0's ECO stage (`flow/scripts/top_eco.tcl`) still
  names the removed hold buffer trim script. It was left there, because the
  stage's stamp covers that file, and is gone on main.

The partition's figures come from a database that is byte-identical to
bank-route-4's. RTL freeze is declared at commit `5151e37`, and any later
RTL change needs its reason from a report, a review or a failing test.
Earlier passes of the top and their faults are recorded in
Run Record: Top to GDS and Sign-off and Run Record: Top Closure.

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
flat-timing`, `make slvt-swap-test`,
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
