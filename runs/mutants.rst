Testbench mutants and coverage
==============================

The sign-off command's mutant and coverage checks were run on both levels (``--only mutants,coverage``), first on
the testbench as committed in b981b59 and again after the tests below were added. The tile is tested where it
stands, in all eight copies, through the top's testbench. The RTL was not changed, and the twelve runs of the design
descriptions kept their plusargs. Together they take about 6 s of simulation.

Before
------

The tile passed both bars, and its check failed only because its row in the pending list no longer covered a
miss::

    FAIL  mutants      2 of 3 items passed, 264 s
            fail pending/all: nothing fails under the pending row fma_slot:mutants:all: remove the row

The row came from the whole sign-off run at 85b87c8 (23 of 30), before the last testbench commit, and was removed.
A last run of the tile without it passed both checks (``PASS  mutants      2 of 2 items passed``).
At the top every control mutant was caught, but eight of the thirty others survived::

    FAIL  mutants      1 of 2 items passed, 677 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - top survivor
     - what it changes
   * - ``u_proc1_slot3.u_bypass``, pick of entry 1 for one operand stuck at 0
     - the operand takes the bank word where entry 1 is the newest match
   * - ``u_proc1_slot2.u_lza``, indicator bit 28 forced where its upper pair does not propagate
     - the anticipated count is too small after deep FP32 cancellation, and the result is lost
   * - ``u_proc0_gang`` trailing-zero count, position 104 read as 105
     - the sticky bit is lost when bit 104 of the wide sum is the only bit below the guard bit
   * - ``u_proc0_gang.u_limit``, bit 2 of the fine limit in section 2 stuck at 0
     - subnormal FP64 results are misplaced where the shift limit lies from 82 to 122 with bit 2 of its distance
       from 82 set
   * - ``u_proc1_slot1.u_trailing`` counter node 46 of level 1 stuck at 0
     - nothing: the node covers padding below the counter's own stop bit
   * - ``u_load_path`` queue 1 accepts a load while full
     - nothing: the ready rule never lets a fourth load reach a queue
   * - ``u_proc1_feeder`` R1 flag of slot 1's operand c stuck at 0
     - nothing: an entry of age 5 is written to its bank at the R1 read edge itself, so the write-first bank
       returns the same value
   * - ``u_proc0_slot1.u_round``, ``~window[26]`` stuck at 1 in the middle-lead select
     - nothing: that select is read only where the high lead is clear

The proofs that replace an equivalent mutant ran out of time on the flattened top, so the last four stood as
survivors.

Tests added
-----------

* ``dependency``: sixteen chains in which every slot rewrites two registers of its own at distances of 2 and 3
  and reads them back in any operand position, at R0 and at R1, so that several live entries hold one register
  and the newest must be taken. Four of the chains take a reset of the ``clk`` domain in the middle, with entries
  live, and go on after it.
* ``fp32_random``: 1,536 cases whose addend cancels the leading 16 to 24 bits of the exact product, give or take a
  few units in its last place, and 512 products from 2^-128 to 2^-124, alone or beside an addend at the bottom of
  the normal range, on both sides of the flush boundary.
* ``fp64_random``: 128 cases of an addend above a short product whose lowest one is the only bit below the guard
  bit (half of them at bit 104 of the wide sum), and 128 subnormal results of a subnormal times a normal operand
  whose exponents cap the normalizing shift from 82 to 107.

Before the checks were run again, the sign-off's mutated top was simulated locally with the new testbench, and
each of the first four survivors failed a run.

After
-----

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all
     - mutants, control
     - lines
     - branches
   * - ``fma_slot`` before
     - 27 of 30 (90 %)
     - 18 of 20 (90 %)
     - 100 % (186 of 186)
     - 93.7 % (74 of 79)
   * - ``fma_slot`` after
     - 27 of 30 (90 %)
     - 18 of 20 (90 %)
     - 100 % (186 of 186)
     - 93.7 % (74 of 79)
   * - ``koper_fma`` before
     - 22 of 30 (73.3 %)
     - 20 of 20 (100 %)
     - 99.2 % (1014 of 1022)
     - 97.2 % (379 of 390)
   * - ``koper_fma`` after
     - 27 of 30 (90 %)
     - 20 of 20 (100 %)
     - 99.2 % (1014 of 1022)
     - 97.2 % (379 of 390)

The top's second run caught the four survivors that the new tests aim at, and its proof this time showed the
rounder's middle-lead term equivalent, so another mutant was drawn in its place and caught::

    PASS  mutants      2 of 2 items passed, 629 s
            note: survivor 1 (all): rtl/slot_lzc.sv:23: u_proc1_slot1.u_trailing.u_count.g_level[1].zeros[46] stuck at 0
            note: survivor 4 (all): rtl/load_queue.sv:34: '(count != DEPTH[$clog2(DEPTH+1)-1:0]) | pop' stuck at 1, ...
            note: survivor 6 (all): rtl/operand_feeder.sv:293: u_proc1_feeder.op_r1[5] stuck at 0 (Yosys's $dff, ...)

These three change no port, as the table above gives. The tile's five survivors are the same in both runs, because
the new tests reach none of them:

* ``res_thread`` stuck at 0. The top reads no ``res_`` tag of a slot, so no port of the block sees it.
* Bit 21 of the result counter. It needs 2^21 results of one slot, about two million cycles, far beyond the
  testbench's time.
* One age comparison of the forwarding entries (entry 1 against entry 4, bit 1 of entry 1's age forced). It flips
  only where entry 4 is at most two edges older than entry 1, but entries 4, 0 and 1 are pushed in that order and
  pushes come at least two edges apart, so entry 4 is at least four edges older. The proof, from free tile inputs,
  also sees pushes on consecutive edges.
* The push term of entry 2's even write forced high. It rewrites entry 2 only while the write pointer rests on it,
  when every lookup leaves that entry out, and the next push overwrites it, so it changes nothing. The proof was
  undecided.
* The reset of ``nrm_valid`` lost. It loads the result registers once more in the first reset cycles, while
  ``res_valid`` and the counters are held in reset, and the top takes a slot's result word only at its own result
  edges. Within the specified minimum reset length no port changes.

Coverage passed on both levels before and after, with no exclusion. The five branches left in the tile all select
the high lead in the rounder, which no case reached.

Release 1.1
-----------

The top's whole run in the release run of 1.1 (make signoff record) passed with 26 of 30 (86.7 %). It drew the
rounder's middle-lead term again, and this time the equivalence proof of that mutant stopped at its time limit with no
verdict (its log in the run's ``mutants/proofs`` is empty), so the mutant counts as a survivor::

    PASS  mutants      2 of 2 items passed, 3691 s
            note: survivor 24 (all): rtl/slot_round.sv:33: '~window[26]' stuck at 1, in the logic of u_proc0_slot1.u_round.lead_middle

This is the eighth survivor of the first table. With ``~window[26]`` held at 1, ``lead_middle`` follows
``window[25]`` alone, and it differs only where ``window[26]`` is set. There ``lead_high`` is set too, and every
select of the fraction, guard bit, exponent field and the tiny and huge flags takes ``lead_high`` first, while the
sticky term reads ``lead_high | lead_middle``, which is 1 either way. No port can see it, so no test can catch it, and
it stands as a listed survivor. The testbench is locked for 1.1 and was not changed.

Release 1.1.1
-------------

The first run for 1.1.1, at 1bb65e4, caught 26 of 30 at the top with the same four survivors as 1.1, the rounder's
middle-lead term among them, and proved none of them equivalent. In the release run of 352845d (make signoff record)
the top's whole run proved that term equivalent, so it passed with 27 of 30 (90 %), one of them proved equivalent,
and 20 of 20 control mutants::

    PASS  mutants      2 of 2 items passed, 1747 s
            note: survivor 1 (all): rtl/slot_lzc.sv:23: u_proc1_slot1.u_trailing.u_count.g_level[1].zeros[46] stuck at 0
            note: survivor 4 (all): rtl/load_queue.sv:34: '(count != DEPTH[$clog2(DEPTH+1)-1:0]) | pop' stuck at 1, in the logic of u_load_path.g_queue[1].u_queue.take
            note: survivor 6 (all): rtl/operand_feeder.sv:293: u_proc1_feeder.op_r1[5] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 3)

Its ``mutants.csv`` gives mutant 24, ``'~window[26]' stuck at 1`` in ``u_proc0_slot1.u_round.lead_middle``, as
equivalent. The three survivors are those of the tables above, and stand as listed misses; the testbench is locked
and was not changed. The same proof stopped at its time limit in the release run of 1.1, on a design whose slot
logic is the same.
