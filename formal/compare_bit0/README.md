# Lane 3 compare, bit 0

In each cycle lane 3 of the merger compares the head of run A in lane 3
with the head of run B in lane 4 (`u_compare_now`), and with the words
behind them (`u_compare_after_a` and the others). Their `b` inputs carry the
69-bit key `{ended, pair, word}` of run B's head, so `b[0]` is bit 0 of a
sort word or a pad word. By the Market-PAG specification (Point transform
and key, Sort word) bits [2:0] of both are 0. Sign-off mutant 30 ties
`b[0]` to 0 inside the `a[i] && !b[i]` term of `u_compare_now`, and no
testbench run catches it. The proofs in this folder show that the mutant
cannot change any output.

## What is proved

The argument is a chain of three proofs. Each proof assumes what the one
before it guarantees. All are k-induction proofs with SymbiYosys, smtbmc
and Yices, at W = 8 and in functional mode (`test_enable` at 0). "Clean"
below means bits [2:0] at 0. Cycle 0 is the first reset cycle, and every
proof assumes reset there.

| link | design | assumed | proved |
|---|---|---|---|
| lane | `market_pag_lane` | nothing beyond reset | from cycle 1, `lw_word` is clean while `lw_valid` is high, and so is the spare word while it is valid |
| bank | `market_pag_bank` with the `fakeregfile_128x64` model | from cycle 1, written words are clean; every row is clean in cycle 1 | every row stays clean; from cycle 2, the read data is clean in the cycle after a read |
| network | `market_pag_network`: fill, row sorter, scheduler, merger, bank ports | the lane's and the bank's guarantees; each bank port's read data register is clean in cycle 1 | bank writes are clean; the target properties below |

The network proof also holds these registers clean: the fill's held words,
the row sorter's row while it holds a point row, the bank ports' read data
and write registers, every merge queue's refill entries, second, refill
word and head, the merger's chosen row, the output sort's stages and the
merger's write words. The two target properties are these:

| assertion | property |
|---|---|
| `compare_b0` | from cycle 2, `u_merger.g_lane[3].u_compare_after_a.b[0]` is 0 |
| `mutant_same` | from cycle 1, whenever the loop keeps the result of `u_compare_now` (no advance, both heads valid), a copy of that compare with the mutant's `a[0]` in place of `a[0] && !b[0]` gives the same result |

The mutated term drives only `now_after`, and `now_after` is read only in
the branch of `a_after_b_next[3]` that `mutant_same` covers. In every state
reached from reset the mutant therefore takes the same next state as the
design, so its outputs are the same in every cycle. In cycle 0 the
register `a_after_b[3]` may take a different value, but it is read only
while `advance` is high, and reset clears `advance`.

A cover run on the network reaches that branch with a point or pad word at
the head of run B: the fill writes a row, the scheduler starts a sort and
the loop decides from `u_compare_now` in cycle 18. The assumptions
therefore leave the merge running.

## Composition

`market_pag` connects the lane's `lw_*` outputs and the eight
`market_pag_bank` instances to the network directly, and the reset tree
drives `rst_lane` and `rst_network` from copies of one register stage, so
cycle 0 is the same cycle for every link.

| signal | guaranteed by | assumed by |
|---|---|---|
| `lw_word` while `lw_valid` is high, from cycle 1 | lane | network |
| `bank_wr_data[b]` while `bank_wr_en[b]` is high, from cycle 1 | network | bank |
| `bank_rd_data[b]` in the cycle after `bank_rd_en[b]`, from cycle 2 | bank | network |

## What is assumed and not proved

- Every SRAM row and the read data register of each bank port (`data` in
  `u_ports.g_bank[b]`) are clean after the first reset cycle. Neither has a
  reset. The design reads only rows that the fill or the previous pass
  wrote for the same tile, and it loads each read data register at its
  bank's first read, but neither fact is proved here.
- The read data register matters more than the spec's word formats
  suggest. A merge queue whose run has ended offers a key `{1, pair, bus}`,
  where `bus` is its bank port's read data bus (`data`, or a pad word)
  whether or not a word is being pushed. Right after reset every queue is
  in that state. If a read data register powers up with bit 0 set, `b[0]`
  is 1 until the first tile sort starts. In those cycles the loop does not
  advance, so the mutant does not matter there, but that is argued and not
  proved.
- The clock gate cell is replaced by `clock_gate_model.sv`, which has the
  function of the cell's simulation model (`sim/`). `formalff -declockgate`
  then turns every gated register into a register with an enable.
- The RTL's own immediate assertions are removed in these runs. They are not
  part of the chain.
- Cycles before the first reset are not covered, and only the W = 8 build is.

## Running

    formal/compare_bit0/run.sh

The script makes the bad copies, runs the three proofs, the cover and the
three failing runs one at a time, and prints each result line from sby.
It exits 0 and prints `COMPARE BIT0 PASS` only when every proof passes, the
cover is reached and every bad copy fails from reset on the named
assertion. A missing tool, an error or a time-out (`FORMAL_TIMEOUT`,
1200 s per run by default) counts as a failure. Work folders, logs and
traces go to `build/formal/compare_bit0/`. A whole run takes about two and a
half minutes, with at most two solvers running at once (the base case and
the induction step of one proof).

| run | sby result | time |
|---|---|---|
| lane proof | `successful proof by k-induction`, `DONE (PASS, rc=0)` | 2 s |
| bank proof | `successful proof by k-induction`, `DONE (PASS, rc=0)` | 3 s |
| network proof | `successful proof by k-induction`, `DONE (PASS, rc=0)` | 24 s |
| network cover | `reached cover statement ... step 18`, `DONE (PASS, rc=0)` | 44 s |

## Failing runs

Each bad copy changes one line of the RTL and is written to
`build/formal/compare_bit0/bad/`. The same proof must then fail with a
trace from reset.

| link | bad copy | sby result |
|---|---|---|
| lane | the sort word for shift 4 ends in `3'b1` | `failed assertion compare_bit0_lane.lane_word ... step 6` |
| bank | the bank writes `wr_data \| 64'd1` | `failed assertion compare_bit0_bank.bank_row ... step 2` |
| network | the bank ports' pad word is `64'h8000_0000_0000_0001` | `failed assertion compare_bit0_network.compare_b0 ... step 2` and `failed assertion compare_bit0_network.mutant_same ... step 2` |

The network run uses `--keep-going`, so that it reports every failing
assertion and not only the first ones, at step 1 (the bank port bus and
the refill words). In the `mutant_same` trace the heads of run A in lane 3
and of run B in lane 4 are both `69'h10_8000_0000_0000_0001`, the ended key
carrying the bad pad word. The design's compare gives 0 (A wins the tie)
and the mutant's gives 1.
