# Mendoza-SAD

Mendoza-SAD is one cluster of a server home agent's address router, in
ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C). Four identical slices
(`sad_slice`) sit in mirrored pairs about a vertical spine. Each slice
takes one memory request per cycle from its mesh stop, matches the physical
address against 18 decode rules, hashes the interleave granule to a way
(modulo-3 interleave included), reads the target from a two-port SRAM and
sends the request to its memory controller or down the spine to the
cross-cluster or remote-socket agent. Ordered reads are kept in order per
ID by a 32-entry tracker with a parking SRAM. Each slice carries a thermal
sensor. The top level (`sad_cluster`) holds the spine stations, the
configuration decoder and the sensor readout. The slice is hardened once
and placed four times.

![Placed cluster](runs/img/sad_cluster_placed.png)

The picture is the placed cluster of run r06: the four slices as macros
(right column mirrored), the spine response stations and configuration
decoder in the spine, and the XC and RS bottom stations in the strip. The
routed slice is in `runs/img/sad_slice_routed.png` (run r09).

**Status: not signed off.** The slice is routed to GDS, and its whole
sign-off run passes every check but the static IR drop (run r09). The
cluster has its clock tree but is not routed, so it has no GDS and no
sign-off run yet (run r10). Every miss stands in `signoff/pending`.

**RTL freeze** is declared at commit `c8d0548` (the RTL last changed in
`368532e`). From then on every RTL change cites a report, a review finding
or a failing test.

## Targets and results

The figures come from commit `7e3da0a` and the runs named in the last
column (records in `runs/`). "Sign-off" marks a figure of the sign-off
command's own run, with parasitics that it extracted; other timing figures
come from the flow with estimated parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 909 ps at SS | setup slack +13.4 ps (sign-off) | r09 |
| Hold, slice | SS and FF | +4.2 ps (sign-off) | r09 |
| Core clock, cluster | 909 ps at SS | WNS -77.1 ps at the clock stage, not routed | r10 |
| Throughput | 1 request per cycle per slice | `bench_slice_throughput_pct` 100 | bench `workload` |
| Latency | at most 6 cycles | `bench_request_latency_cycles` 6 (MC 5, XC and RS 6) | bench `workload` |
| Rule match to SRAM address | 2 cycles | 2 (P1 and P2) | specification section 4 |
| Slice outline | 2:1 at 53% | 71.136 x 142.272 um, 52.9% after scan, 54.1% placed, 58.1% routed | r02, r09 |
| Channel between stacked slices | at most 10 um | 1.728 um | r05 |
| SLVT share | at most 35% | 1.0% of cells at each level and flat | `check_vt.tcl` on r09 and r10 |
| Static IR drop, slice | 1.0% per rail | 2.4% VDD, 4.35% VSS (sign-off), missed | r09 |
| Sensor supply drop, slice share | 0.3% | 0.137% VDD, 0.150% VSS | `check_sensor.tcl` on r09 |
| Static IR drop, cluster and its sensor share | 2.0%, 0.7% | not run | |
| Slice size | 25,000 cells | 25,207 cells at `NUM_RULES` 18 | r01 |
| Top's own logic | 14,000 cells | 18,729 cells | r05 |
| Slice power | | 26.13 mW on the workload (sign-off, estimate: SRAMs at 3 mW each) | r09 |
| Sign-off | SIGNOFF PASS at both levels | slice: 27 passed, `ir` failed; cluster: not run | r09 |

The project's own simulations passed on these netlists: the scan shift
simulation through all four chains of the routed slice (2,040 flops each)
and through all 18 chains of the placed cluster with the routed slice
linked in (38,980 flops), and the four-state reset simulation of the
placed cluster with the routed slice linked in.

## Closed and open

Closed: the specification with its reference model, Murphi models of the
tracker's ordering protocol and pipeline (`make model`), the RTL of both
levels, the testbench (eleven runs; mutants 30 of 30 and 20 of 20 at the
cluster, 29 of 30 and 20 of 20 at the slice; line coverage 100% at both
levels, branch coverage 100% at the slice and 98.8% at the cluster), the
constraints by level and mode, and the flow through placement at both
levels.

Open:

* the slice's static IR drop at the parking SRAM (the grid over the SRAMs
  needs more and wider M5 straps and more vias to M6);
* the cluster's global routing, which does not converge yet, and with it
  the cluster's GDS, views and sign-off run, flat timing with extracted
  parasitics, and the cluster's sensor supply drop;
* one slice mutant survives: the parking SRAM written on the falling
  edge of its clock. No entry is read in the cycle in which it is parked,
  so it changes nothing that the specification defines;
* two branches at the cluster are not reached: the reset synchronizer's
  test-mode bypass (the bench holds `test_mode` at 0; the scan shift
  simulation uses it) and a readout period of 0.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. It also uses OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
the ASAP7 kit with its fakeregfile macros in place (`$FLOW_HOME`,
`$PDK_ROOT`). `make model` needs Rumur (Debian package `rumur`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the slice through global placement with the stage gate, the early sign-off runs of both levels and the floorplan check |
| `make slice` | the slice from synthesis through the clock tree, its picture and its views |
| `make cluster` | the cluster through placement and its picture |
| `make sad_slice-place` | one stage (also `-synth`, `-floorplan`, `-scan`, `-pdn`, `-repair`, `-clock`, and the same for `sad_cluster`) |
| `make model` | the Murphi models of the tracker |
| `make sad_slice-final` | the slice through routing to its GDS (also `-groute`, `-route`) |
| `make signoff` | both levels to GDS, the sign-off command at each level, then every check of the project's own (hours) |
| `make scan-sim`, `make reset-sim` | the scan shift and four-state reset simulations on a netlist |
| `make check-floorplan`, `check-vt`, `check-sensor`, `flat-timing` | the project's own checks of targets that the sign-off command does not measure |

`build/` holds every result and is not committed. A stage reruns when the
content of one of its inputs changes. `make ci` takes about 10 minutes from
a clean checkout. A whole sign-off run of the slice takes about 8 minutes,
and the slice's flow from synthesis to GDS about 63 minutes on 8 threads,
of which detailed routing takes 53.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog of both levels |
| `tb/` | reference model, testbench and link models; `tb/models/` the SRAM and sensor models |
| `model/` | Murphi models of the tracker |
| `views/` | the thermal sensor's LEF and Liberty |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow: `lib/` shared stages, one folder per level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records and layout pictures |
