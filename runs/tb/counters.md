# Port counters: snapshot, load and identity tests

The port counters are now 64 bits wide and are read from a snapshot copy (*Unit interfaces and data
formats*, Cell registers). We test them at two levels against a shadow count that follows the
cycle rules of the *Specification* (Port counters). An event belongs to the cycle in which it is at
the inputs of `cell_regs`. A snapshot written in cycle W holds every event up to W and none after
it, a load replaces the count from W + 1, and [8] reads 1 from W + 1 to W + 102, during which a
control write is ignored.

## Unit testbench

`tb/unit/cell/tb_counters.sv` drives `cell_regs` with the counter store through its local bus as
the bridge does. Random events run on all eight ports, with several counters of one port in one
cycle, skip counts up to 63, flush counts, lost-clock rises and lengths up to the full 14-bit
field. A peak phase puts every input at its largest in every cycle while snapshots and loads are
made. The shadow count is kept at every rising edge. The testbench has 16 named checks:

- the copy against the shadow, and the difference of two copies against the events between them
- events in the write cycle and in the next cycle on every port and every counter kind, with and
  without a load
- [8] within 128 cycles (the map's bound), and exactly from W + 1 to W + 102, polled at four phases
- writes ignored while [8] is set, including at W + 102, and taken at W + 103
- `counter_snapshot` high in W + 1 only
- a load of 2^32 - 200 carried into the high word, a load with a high word, a load of zero, both
  bits in one write
- cell reset clears the copy and `COUNTER_LOAD_LOW/HIGH`, and counting restarts from zero
- read-back of the control and load registers

    make cell-test-counters
    python3 tb/unit/cell/plant.py --build build/cell/plant --jobs 2 tb/unit/cell/plants.txt --only P1 ... P15

We wrote the first version against the register map before the counter store existed. It failed
on the store in three places, each a testbench fault. A load also sets [8] for 102 cycles, so a
snapshot written right after a load was ignored by the design as the specification says, and the
testbench had not modelled that. The edge test compared against the shadow after a load instead of
the recorded copy. The load-of-zero step left random events running. After those fixes all 16
checks pass.

## Top-level testbench

`tb/top/counter_shadow.cpp` reads the event inputs and the local bus of `cell_regs` by VPI at every
`cell_clk` edge (values taken at the falling edge, counted at the rising edge). The final counter
read is now a snapshot write over UDP, reads of `COUNTER_CONTROL` until [8] is clear, and one READ
of 24 words a port. The copy must equal the shadow at its write cycle in all 192 words. Events that
loads overwrote are added back before the comparison with the reference model.

| case | what it adds |
| --- | --- |
| `counters_snapshot` | 2.5 ms, ports 0 to 5 at line rate with 64-byte frames, 6 and 7 with a jumbo mix, 41 snapshots over UDP while traffic runs, `RELEASE` and `COMMIT` read back |
| `counters_carry` | a load of 2^32 - 200 over UDP before traffic, three snapshots, `FRAMES_QUEUED` and `BYTES_QUEUED` past bit 31 on at least five ports |

`RELEASE` and `COMMIT` are checked against the simulation defaults of `regbus`, 32'h0100_0000 and
32'h0000_0000, because the testbench build does not run the identity flow.

At line rate with minimum-size frames an event reaches the counters in about one cycle in ten. The
first `counters_snapshot` failed its edge check, so a snapshot one cycle early would have gone
unseen. The case now takes 41 snapshots and requires at least two on each side.

| `counters_snapshot` | snapshots | with an event in the write cycle | in the next cycle | result |
| --- | --- | --- | --- | --- |
| first, ports 0 to 3 at 64 bytes | 25 | 0 | 1 | 8,436 passed, 1 failed |
| now, ports 0 to 5 at 64 bytes | 42 | 4 | 9 | 24,198 passed, 0 failed |

## Results

The top-level cases ran on the tree of commit 03fe181. The unit runs and the plants ran on trees
from bb7e1f4 to 97e6655, whose rtl/ and sim/ are those of 03fe181 and whose harness differs only
in the shadow's closing note. The machine load was 16 to 23 on 15 cores.

| run | result | time |
| --- | --- | --- |
| `make cell-test-counters` | 16 passed, 0 failed | |
| `make tb-top CASE=counters_snapshot` | 24,198 passed, 0 failed | 126 s |
| `make tb-top CASE=counters_carry` | 4,096 passed, 0 failed | 26 s |
| `make tb-top CASE=short` | 6,252 passed, 0 failed | 166 s |

`make -j2 cell-test` on the same RTL: every cell testbench passes (desc_fifo 10, merge 14, writer
16, writer_rate 3, reassembly 18, regs 16, store 4, counters 16, core 19 checks).

In `counters_snapshot` all 42 copies (41 and the final one) equal the shadow in all 192 words. Four
of them met an event in the write cycle and nine in the next cycle:

    118.360 us  counter (snapshot 1 written in cell cycle 5447, 2 counters stepped in that cycle and 2 in the next; 0 of 96 differ)
    2655.560 us  counter (final written in cell cycle 233592, 0 counters stepped in that cycle and 0 in the next; 0 of 96 differ)
    refmodel: 22612 records, 22612 frames (22612 recorded, 0 predicted drops, 0 missing), max latency 62361 ns, 0 mismatches: PASS

In `counters_carry` the final copy of ports 0 to 4 reads 2^32 - 200 + 655 in `FRAMES_QUEUED`:

    592.784 us  port 0 as read: FRAMES_QUEUED 00000001000001C7, BYTES_QUEUED 000000010000A2F8

`short`, with its two cell resets, ends with a final copy equal to the shadow and the reference
model's counts. The shadow counted 3 resets there (power-up and the two cell resets) and no
ignored control write in any case:

    4094.784 us  counter shadow: 368484 cell cycles, 3 cell resets, 0 control writes ignored

Three more cases ran with the same binary to reach the shadow's other inputs, and in each the final
copy equals the shadow:

| case | result | counters reached |
| --- | --- | --- |
| `flush` | 270 passed, 0 failed | `DROP_FLUSH` 6 to 11 a port |
| `lost_clock_all_ports` | 181 passed, 0 failed | `LOST_CLOCK_EVENTS` 1 on every port |
| `skip_long` | 367 passed, 0 failed | `DROP_OVERFLOW` 142 on port 0, across a cell reset |

Pass counts are lower than in earlier records of the same cases, because the 96 final counter
reads were one check each and the snapshot read now counts as a few checks.

## Planted faults

Unit plants P1 to P15 ran with `plant.py --only` on the counter store of bb7e1f4, and P16 alone
after it. Every plant was caught and each of the 16 checks failed under at least one plant
(`counters: 16 of 16 checks seen failing`, `15 passed, 0 failed`).

| plant | fault | result |
| --- | --- | --- |
| P1 | move a cycle after the strobe, so no copy is written | 4 passed, 12 failed |
| P2 | snapshot leaves out the deltas | 7 passed, 9 failed |
| P3 | [8] never falls | 3 passed, 13 failed |
| P4 | [8] falls when the last visit is issued | 13 passed, 3 failed |
| P5 | control write taken while [8] is set | 12 passed, 4 failed |
| P6 | a load alone also takes a snapshot | 15 passed, 1 failed |
| P7 | carry lost in the totals | 14 passed, 2 failed |
| P8 | a load of zero keeps the previous load value | 14 passed, 2 failed |
| P9 | a load drops the events of the next cycle | 10 passed, 6 failed |
| P10 | both bits load without the snapshot | 12 passed, 4 failed |
| P11 | clear pass leaves the copy | 15 passed, 1 failed |
| P12 | `COUNTER_LOAD_HIGH` reads the low word | 15 passed, 1 failed |
| P13 | flush sum one bit short (only the peak phase reaches it) | 15 passed, 1 failed |
| P14 | lost-clock events counted in every cycle down | 5 passed, 11 failed |
| P15 | high word reads the low word | 6 passed, 10 failed |
| P16 | snapshot and load strobes a cycle late inside the store | 4 passed, 12 failed |

P1 was written as "snapshot one cycle late" for the first counter store, where it failed the
next-cycle check. On the reworked store the same edit also delays the pass flags, so no copy is
written at all and only the write-cycle check fails. P16 delays the strobes and the flags together
and fails the next-cycle check again. On the first store all 15 plants were caught as well (tree of
commit 4ec55ba).

Top-level plants ran with the binary of bb7e1f4, and each run failed:

| run | result | first failure |
| --- | --- | --- |
| `counters_snapshot --plant shadow_event` | 24,156 passed, 42 failed | snapshot 1, port 3 `FRAMES_QUEUED` 46, shadow 47 |
| `counters_snapshot --plant snapshot_late` | 24,189 passed, 9 failed | snapshot 1, port 5 `FRAMES_QUEUED` 45, shadow 46 |
| `counters_snapshot --plant snapshot_early` | 24,194 passed, 4 failed | snapshot 1, port 4 `FRAMES_QUEUED` 46, shadow 45 |
| `counters_carry --plant shadow_load` | 4,067 passed, 117 failed | load seen with another value |
| `counters_snapshot`, `COMMIT` expected 1 | 24,197 passed, 1 failed | `000C read 00000000, expected 00000001` |
| `counters_snapshot`, `RELEASE` expected 32'h0100_0001 | 24,197 passed, 1 failed | `0008 read 01000000, expected 01000001` |
| `counters_carry`, `expect carry 9` | 4,095 passed, 1 failed | 6 ports carried, at least 9 expected |
| `equal_stamps --plant counter` | 277 passed, 2 failed | port 0 `DROP_CRC` 1, predicted 0 |
| `equal_stamps --plant status` | 272 passed, 6 failed | ports down in `CELL_STATUS` |

The late and early plants fail exactly on the snapshots that met an event in the next cycle (9) and
in the write cycle (4). The four harness plants and the three bad cases are in `TB_PLANTS` and
`TB_BAD_CASES`. We ran them one by one, not through `make tb-plants`, whose other 32 entries were
not rerun.

## Not checked

- The [8] span and the busy-write rule are checked only in the unit testbench. A UDP command takes
  about 2 us, longer than the 102 cycles of [8], so the first poll at the top level comes after
  [8] has fallen.
- The top-level snapshot cycle is checked only where traffic happens to put an event in W or W + 1
  (4 and 9 of 42 copies). The one-cycle-early and late plants are caught on those few.
- The identity is checked only at the simulation defaults, so a `COMMIT` stuck at zero passes at
  the top level. `flow/identity.py` is not exercised by these tests.
- A cell reset with `port_down` high, which counts one `LOST_CLOCK_EVENTS`, is modelled by both
  shadows but occurs in the unit test only where a random `port_down` happens to be high at the
  reset, and not at all at the top level. `short` takes no snapshot except the final one.
- The comparison with the reference model adds back the events that a load overwrote, as the
  shadow counted them, so it is independent of the shadow only where no event came before the load.
  In `counters_carry` the load lands before any traffic.
- The shadow takes every `lb_req` with `lb_we` as a performed write, because the bridge refuses an
  access before it reaches the local bus while the cell domain is not ready.
