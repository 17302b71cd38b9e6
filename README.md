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

*Routed `pge_top` (top-route-2, cells only), 670 x 417 um: the eight
partitions in blue, the crossbar red, the collector orange, the decoder
green, the dispatcher purple, the query port registers cyan at the north edge
of the centre channel, and repair and hold buffers grey.*

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that gave it. Run names are those of runs/runs.rst. The
partition's figures come from its whole sign-off run at commit `0524556`,
and the top's from top-route-2, built by make at commit `66fdd65` with
`TOP_ECO=0` and run through sign-off at `4b05eb2`, whose flow scripts are
the same.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | bank-route-3 |
| Top sign-off | SIGNOFF PASS | not signed off: slack, clocks, electrical, routing and record open, DRC not run (build/signoff/top_route2) | top-route-2 |
| Setup, partition, SS | no violation at 1.0 GHz | +37.3 ps, extracted | bank-route-3 |
| Hold, partition, SS / TT / FF | no violation | +35.5 / +25.0 / +13.6 ps | bank-route-3 |
| Setup, top, SS | no violation at 1.0 GHz | -48.1 ps at `scan_out`, -30.2 ps at `ingest_data`, extracted | top-route-2 |
| Hold, top, FF | no violation | -32.6 ps, extracted (-18.7 ps at SS) | top-route-2 |
| Flat setup and hold, SS and FF | no violation | func: setup -138.0 ps at SS, hold -29.5 ps at FF; shift: hold -22.4 ps at FF | flat-1 (runs/flat_timing.rst) |
| Lane throughput | at most 1.05 x 240/MACs cycles per neighbour | 30.995 at 8 MACs (ratio 1.033) | signoff bench, workload |
| MACs per lane | 8 to 24, nearest 26,000 partition cells | 8 (42,489 synthesized cells) | bank_outline.rst |
| Bank read latency | at most 8 cycles, equal for all banks | 8 for all eight | scripts/bank_latency.sh |
| Partition cells | planned 26,000, synthesized bound 52,000 | 42,489 synthesized, 56,354 routed | bank-route-3 |
| Top own cells | planned 17,000 | 23,976 synthesized (sign-off bound 51,000), 43,092 routed, taps and fill aside | top-route-2 |
| Partition utilization | 54% within 2 points, routed | 55.28% | bank-route-3 |
| Partition aspect | at most 1.5 | 1.01 (160.1 x 158.2 um) | bank-route-3 |
| Top outline | about 1.6:1, channels at most 12 um | 670.4 x 416.6 um (1.61:1), 10 um channels | scripts/check_top_outline.py |
| Scan chains | at most 2,500 flops | 36 top chains of 1,840 to 1,926 flops and 4 per partition of 1,925 and 1,926, all flushed | scripts/scan_flush.sh on top-route-2 and bank-route-3 |
| SLVT share | at most 35% per level | 0.3% partition, 0% top | bank-route-3, top-route-2 |
| Static IR drop | 0.5% partition, 2.5% top | 0.313% partition, 2.27% top | bank-route-3, top-route-2 |
| Clock slew at TT | at most 60 ps | 25.7 ps partition, 94.9 ps at one crossbar register top | bank-route-3, top-route-2 |
| Coverage | 90% lines and branches | 99.5% lines, 99.4% branches, no exclusion | CI at `0524556` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | mutants at `5151e37` |
| Four-state reset | no unknown control output | 0 unknown samples in 1,000 cycles | scripts/four_state.sh |

## Status

The engine is not signed off. The partition is: its whole sign-off run gives
SIGNOFF PASS (bank-route-3, recorded in runs/signoff.csv). The top is not,
and each of its misses stands in signoff/pending with its figure.

RTL freeze is declared at commit `5151e37`, whose change keeps the output
port's ready out of the skid buffer's clock gates (runs/top_signoff.rst).
Any later RTL change needs its reason from a report, a review or a failing
test.

The top was rebuilt from synthesis with the fixes of its first sign-off run
(runs/top_signoff.rst) and taken through detailed routing (top-route-2).
Its ECO round was left out (`TOP_ECO=0`) to leave time for a sign-off run,
and that run (build/signoff/top_route2) was made without the DRC check for
the same reason. It fails in:

- slack: setup -48.1 ps from a partition's chain end to `scan_out[30]` and
  -30.2 ps from `ingest_data` into the ingest skid buffer, whose registers
  are clocked early behind their clock gate; hold -32.6 ps at FF from
  `u_bank_5` into `u_crossbar/rsp_data[1]`, the register group that also
  holds the one clock pin over the slew limit;
- clocks: 94.9 ps of clock slew at that pin at TT, and port skew of
  57.2 ps at one collector register;
- electrical: 103 pins over the 320 ps slew limit, at worst 453 ps, on the
  output port buffers in front of long wires to the pins;
- routing: 2 M4 markers between the pin of `scan_in[15]` and the new
  obstruction along the die's edge, which ends where the channel's pin
  region does;
- record: no row for the top in runs/signoff.csv.

The ECO script, run on the same routed database outside make (top-eco-try),
repaired the slack, clock skew and slew misses before its second routing
(setup +6.5 ps, hold +8.0 ps at both corners, no slew miss, with
extraction). After that routing and the final stage it read setup +1.9 ps
at SS and hold +10.9 ps at SS and -16.2 ps at FF, with the same 2 router
markers. That database was not signed off.

Flat timing (flat-1) fails: its port paths read about 95 ps pessimistic,
because the top's SDC takes the mean clock arrival of every register in
the session, and its hold misses are the top's own. IR drop, LVS,
equivalence, gate-level simulation, crossings and the outline all pass. The
top's scan flush passes on all 36 chains of the final netlist (with a
time limit of 1,800 s; the default 300 s ran out on the loaded machine).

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
`top-gds`, `top-views`; `TOP_ECO=0` takes the routed top to its final stage
without the ECO round), `make flat-timing`, and `make signoff`, which rebuilds every level to GDS
and runs the sign-off command at both levels and the project's own checks.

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
