Memory BIST on the final netlist
================================

``mbist`` runs a March C- test (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0) on each
of the six SRAMs through the macro's BIST port. You start it by writing ``BIST_CTRL`` with [8] set
and the memories to test in [5:0], and you poll ``BIST_RESULT`` until [9] (busy) falls. [8] is then
set, and [5:0] holds the memories that failed (interface document, sections Registers and Memory
BIST).

The testbench's run ``test=bist`` tests all six memories in one run, then each memory alone, and it
prints ``BIST_RESULT`` after each run. It also reads back what a run leaves in every memory,
measures the length of a run to the core cycle, and cuts a run with a reset (section Bench checks).
The sign-off's ``gatesim`` check repeats that run on the final netlist from three random starts and
from all ones, so each memory gets a result of its own from each start.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Bit
     - Memory
     - Macro instance
   * - 0
     - leading-edge sums
     - ``u_core.u_acc_lead_sum.u_macro``
   * - 1
     - leading-edge counts
     - ``u_core.u_acc_lead_count.u_macro``
   * - 2
     - trailing-edge sums
     - ``u_core.u_acc_trail_sum.u_macro``
   * - 3
     - trailing-edge counts
     - ``u_core.u_acc_trail_count.u_macro``
   * - 4
     - table macro 0
     - ``u_core.u_table0.u_macro``
   * - 5
     - table macro 1
     - ``u_core.u_table1.u_macro``

Results on the final netlist
----------------------------

``make bist-results`` reads the gate simulation logs of a sign-off run and prints one row for each
start, with the all-memory run and each single-memory run. A run passes when ``BIST_RESULT`` reads
0x100 (done, no failing memory). The target fails when a log is missing, a run is missing from a
log, a run flags a memory, or the bench did not pass. Give another sign-off folder with
``BIST_SIGNOFF=build/signoff/NAME``.

.. list-table::
   :header-rows: 1

   * - Memory
     - All six together
     - Alone
     - Starts
     - Run
   * - 0 to 5, each
     - pass (``BIST_RESULT`` 0x100)
     - pass (0x100)
     - seed1, seed2, seed3, ones
     - run 04 (sign-off ``gatesim``, final netlist of run 03)
   * - 0 to 5, each
     - pass (0x100)
     - pass (0x100)
     - seed1, seed2, seed3, ones
     - ``signoff run --only gatesim`` on the routed snapshot after run 04 (build/dev_final)
   * - 0 to 5, each
     - pass (0x100)
     - pass (0x100)
     - one four-state start
     - the fault case's bench run with no fault forced, on the same snapshot

The output of ``make bist-results`` on run 04:

.. code-block:: text

   start   all   m0    m1    m2    m3    m4    m5    bench
   seed1   pass  pass  pass  pass  pass  pass  pass  pass
   seed2   pass  pass  pass  pass  pass  pass  pass  pass
   seed3   pass  pass  pass  pass  pass  pass  pass  pass
   ones    pass  pass  pass  pass  pass  pass  pass  pass
   BIST RESULTS PASS

The final figures are taken from the final sign-off run. To update this table, run
``make bist-results BIST_SIGNOFF=build/signoff/persimmon`` after it and replace the rows.

Bench checks
------------

A fault-free memory passes March C- whatever the BIST does with its reads, so ``test=bist`` also
checks what a run leaves at the ports. The expected values come from March C- and from the
interface document (section Memory BIST), not from the RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Expected
     - How the bench checks it
   * - contents after the all-memory run
     - 0 in every word read
     - Both halves of every 51st word (0 to 255) of both table macros, each written with another
       value before the run, and every 42nd bin from bin 1 of all four accumulator memories, on the
       idle page and, after a swap, on the page cleared after the run.
   * - length of a run
     - 2,564 core cycles per memory and one more
     - One ``BIST_RESULT`` read per run, placed to the core cycle after the start. The distance at
       which the read first sees a one-memory run over is found by bisection within 8 cycles of
       2,565. An all-memory run must read busy at that distance plus 5 x 2,564 cycles less one,
       and over at that distance plus 5 x 2,564 cycles.
   * - run cut by reset
     - halfway through up r1 w0, lower words 0 and upper words all ones
     - A run on table macro 1 alone, reset 1,024 cycles after the last bit of its start. Words 0,
       51 and 102 must read 0, and words 153, 204 and 255 0xFFFFFFFF, in both halves.

The interface gives no cycle figure for the crossing of a write or a read from the SPI clock into
the core, so the bench counts from the last data bit of the start to the last address bit of the
read, and the two crossings add a small constant to the length. One memory is therefore held only
to the search window, and the all-memory run exactly to five memories more. At a 7.272 ns clock the
read first sees one memory's run over 2,567 cycles after the start's last bit, and at 7.0 ns after
2,566 cycles, because a start takes effect 1 or 2 cycles later, counted from its SCLK edge, than a
read is performed.

The two mutants that blinded the BIST
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two mutants of the sign-off's draw survived the 1.0.1 bench (run 10). Each was simulated in a
copy of the RTL, without the wrappers' assertions as the sign-off draws it, against the unchanged
RTL. The comparison traced every output port but the forwarded clocks in every core cycle, with
the same stimulus at the same times. It read every readable word of all six memories over SPI
after the all-memory run, after each single-memory run, and after a reset halfway through each
element of each memory.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What changes at the ports
     - Check that fails
   * - ``'element == 3'd0'`` stuck at 1 in ``mbist``
     - Every march step is a write, so the run issues no read. In a fault-free memory each write
       that replaces a read writes the value that the word already holds, so the contents are
       the same in every cycle, at the end and after any reset. Without a last read to drain, each
       memory takes 2 cycles less: 2,563 instead of 2,565 cycles for one memory and 15,373 instead
       of 15,385 for six. The fall of busy, the clear after the run and the loaded state of the
       tables come 2 cycles per memory earlier, and nothing else differs.
     - length of a run: ``six memories seen over 15384 cycles after the start, from 15385
       expected``
   * - ``bist_wen`` inverted at ``u_table1``'s wrapper
     - Only while table macro 1 is under test, every write does nothing and every read writes
       the expected value through. The march in that macro lags one element behind, but its last
       element writes 0 to every word, so the contents at the end, the result and the length are
       unchanged. The difference shows only when a reset cuts the run: halfway through up r1 w0
       the lower words hold 1 and the upper words 0, the inverse of March C-.
     - run cut by reset: ``register 2000 reads ffffffff, expected 00000000``

After a complete run neither mutant changes what a later functional run does, because the
memories, ``BIST_RESULT``, ``STATUS``, ``PAGE`` and the loaded state are the same. Each mutated copy
fails ``test=bist`` of the sign-off's bench, with the other eleven runs passing, and the unchanged
RTL passes all twelve. The sign-off's mutants check on the RTL with these checks catches both in
``test=bist`` (mutants 11 and 24 of its draw) and passes with 29 of 30 caught overall and 19 of 20
in control logic. The two survivors left are those of ``timing_recovery`` and ``spi_regs`` that
run 10 lists.

Fault case
----------

``make bist-fault`` shows that a stuck bit in any of the six memories is flagged in that memory
alone. It runs the testbench's ``test=bist`` six times in the simulator on the netlist under check
(``DFT_LAYOUT``), with the kit's cell, pad and SRAM models, under the wrapper ``bist_fault_tb``.
Run N holds one bit of one word of memory N stuck at 0 or 1 from time zero to the end. The wrapper
decodes every SPI frame at the bench's pins and judges each BIST run that a ``BIST_RESULT`` read
shows busy when it ends. Its failing memories must equal memory N if the run tested it, and none
otherwise. A run passes when every BIST run matches, the all-memory run and all six single runs
were seen, and the forced bit reads back its stuck value. The target prints one line for each
memory and passes only when all six runs pass. A run that ends without a verdict line, because it
did not compile or did not finish, fails.

The fault sits in a storage bit, in all six memories. The force holds bit B of word W of the memory array in the kit's
functional model of the macro (``mem_arr`` in the two-port model of the accumulators, ``memory``
in the single-port model of the tables). The bit keeps its value through the BIST's writes, so the
march writes the word and reads the stuck value back through the macro's read path and the read
register, as it would from a stuck cell. The SystemVerilog standard allows a force on a whole
variable but not on a bit of one. The simulator accepts it with a warning, but another simulator
may refuse it. A force on a word or bit outside the array holds nothing and is not reported, so
the wrapper reads the bit back after the force and fails the run if it does not hold the stuck
value. With ``BIST_FAULT_SITE=pin`` the same bit of the macro's read data output ``A_DOUT`` is
forced instead, which makes every word of the memory read wrong and works in any simulator.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``BIST_FAULT_0`` to ``BIST_FAULT_5``
     - see the results below
     - word, bit and stuck value in memory 0 to 5 (for example ``BIST_FAULT_3="128 9 1"``)
   * - ``BIST_FAULT_EXPECT_0`` to ``BIST_FAULT_EXPECT_5``
     - the forced memory
     - memory that the run expects to fail (``none`` for no failure)
   * - ``BIST_FAULT_SITE``
     - ``storage``
     - ``storage`` for a bit of the model's array, ``pin`` for a bit of ``A_DOUT``
   * - ``BIST_FAULT_JOBS``
     - 3
     - runs side by side
   * - ``BIST_FAULT_THREADS``
     - 1
     - simulator threads of each run

The bench reports the flagged runs as failures of its own (``BIST failures`` of the all-memory
run and of the faulty memory's run, and the ``case 2`` result check), so each run reads the
wrapper's verdict and not the bench's exit status. In the runs below the bench reported exactly
these three failures. Since the bench checks (section Bench checks), a fault also fails the
read-back and length checks that read the faulty memory, and the wrapper judges 11 BIST runs
instead of 7, because each length probe that reads its run busy counts as a run. The wrapper gave
its pass for a stuck read pin of memory 0 and of memory 5 in a simulation of the RTL with these
checks, and ``make bist-fault`` on the 1.0.1 final netlist passed with them in run 14 (each
stuck bit flagged in its memory alone, 11 judged runs each).

To repeat the fault case on the final netlist, run:

.. code-block:: text

   make bist-fault DFT_LAYOUT=build/final/persimmon

The logs are in build/dft/bist_fault, one for each memory (set ``FLOW_BUILD`` for another
folder).

Results on run 08's final netlist
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make bist-fault`` on run 08's final netlist (``DFT_LAYOUT`` its build/final/persimmon) passed.
Each stuck bit was flagged in its own memory in the all-memory run and in that memory's own run,
and the other five memories passed alone. The ``BIST_RESULT`` values are in hex (0x100 is done
with no failing memory). The six runs took 15 to 17 s each on one simulator thread, three side
by side, and 32 s in all.

.. list-table::
   :header-rows: 1

   * - Memory
     - Instance
     - Forced (storage)
     - All six together
     - Alone, memories 0 to 5
     - Verdict
   * - 0
     - ``u_core.u_acc_lead_sum``
     - word 0, bit 0, stuck at 1
     - ``101``
     - ``101 100 100 100 100 100``
     - pass, 7 runs
   * - 1
     - ``u_core.u_acc_lead_count``
     - word 255, bit 31, stuck at 0
     - ``102``
     - ``100 102 100 100 100 100``
     - pass, 7 runs
   * - 2
     - ``u_core.u_acc_trail_sum``
     - word 37, bit 17, stuck at 0
     - ``104``
     - ``100 100 104 100 100 100``
     - pass, 7 runs
   * - 3
     - ``u_core.u_acc_trail_count``
     - word 128, bit 9, stuck at 1
     - ``108``
     - ``100 100 100 108 100 100``
     - pass, 7 runs
   * - 4
     - ``u_core.u_table0``
     - word 201, bit 63, stuck at 0
     - ``110``
     - ``100 100 100 100 110 100``
     - pass, 7 runs
   * - 5
     - ``u_core.u_table1``
     - word 3, bit 40, stuck at 1
     - ``120``
     - ``100 100 100 100 100 120``
     - pass, 7 runs

The target's output:

.. code-block:: text

   BIST FAULT PASS: memory 0 (u_core.u_acc_lead_sum), storage word 0 bit 0 stuck at 1, expected 000001, all six 101, alone 101 100 100 100 100 100, 7 runs, 15 s
   BIST FAULT PASS: memory 1 (u_core.u_acc_lead_count), storage word 255 bit 31 stuck at 0, expected 000010, all six 102, alone 100 102 100 100 100 100, 7 runs, 15 s
   BIST FAULT PASS: memory 2 (u_core.u_acc_trail_sum), storage word 37 bit 17 stuck at 0, expected 000100, all six 104, alone 100 100 104 100 100 100, 7 runs, 17 s
   BIST FAULT PASS: memory 3 (u_core.u_acc_trail_count), storage word 128 bit 9 stuck at 1, expected 001000, all six 108, alone 100 100 100 108 100 100, 7 runs, 15 s
   BIST FAULT PASS: memory 4 (u_core.u_table0), storage word 201 bit 63 stuck at 0, expected 010000, all six 110, alone 100 100 100 100 110 100, 7 runs, 16 s
   BIST FAULT PASS: memory 5 (u_core.u_table1), storage word 3 bit 40 stuck at 1, expected 100000, all six 120, alone 100 100 100 100 100 120, 7 runs, 15 s
   BIST fault: 32 s
   BIST FAULT PASS: 6 of 6 runs pass, each memory flagged alone

With ``BIST_FAULT_SITE=pin`` on the same netlist, the same bits of ``A_DOUT`` gave the same
results in every run (BIST FAULT PASS, 33 s).

Failing on bad input
^^^^^^^^^^^^^^^^^^^^

Each of these runs on run 08's final netlist failed, with the other five memories passing and
the target ending in ``BIST FAULT FAIL: 5 of 6 runs pass`` and a non-zero exit status.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run that failed
   * - ``BIST_FAULT_EXPECT_3=2``, memory 2 named for the fault in memory 3
     - memory 3, 3 mismatches (memory 3 flagged in the all-memory run and its own run, memory 2
       not flagged in its own run)
   * - ``BIST_FAULT_0="256 0 1"``, a word outside the 256-word array
     - memory 0, force reaches no bit, 0x100 in every BIST run, 2 mismatches (the all-memory run
       and memory 0's run)
   * - ``BIST_FAULT_2="37 x 0"``, a bit that is no number
     - memory 2, did not compile, no verdict line
   * - ``BIST_FAULT_4="201 63"``, no stuck value
     - memory 4, no stuck value (0 mismatches, because the bit was held at 0)

``make bist-results`` failed on a copy of the run 04 logs in which one log was replaced by a fault
run's and another was removed. It printed ``00000104`` in the all-memory and memory 2 columns,
``no log`` for the missing start, and BIST RESULTS FAIL.

What was not run
----------------

- Each memory was run with one stuck bit in one word. Coupling, address decoder and transition
  faults, which March C- also detects, were not modelled.
- The storage fault is a bit of the kit's functional model. The macro's bit cells, sense
  amplifiers and timing are not modelled.
- Every simulation is zero-delay, with the SRAM models' functional view and no timing checks. The
  BIST at speed is covered only by static timing, not by simulation.
- The fault case runs in the simulator alone. The sign-off's gate simulation runs the bench
  without any fault.
- The bench checks were run on the RTL only. The sign-off's ``gatesim`` check, which repeats them
  on the synthesized and the final netlist, has not run with them.

Run 08
------

On the signed-off layout of run 08, ``make bist-results`` on the sign-off's gate simulation of the
final netlist gave a pass for all six memories, alone and together, from every start:

.. code-block:: text

   start   all   m0    m1    m2    m3    m4    m5    bench
   seed1   pass  pass  pass  pass  pass  pass  pass  pass
   seed2   pass  pass  pass  pass  pass  pass  pass  pass
   seed3   pass  pass  pass  pass  pass  pass  pass  pass
   ones    pass  pass  pass  pass  pass  pass  pass  pass
   BIST RESULTS PASS

``make bist-fault`` on run 08's final netlist flagged the stuck storage bit of each of the six
memories in that memory alone (see Fault case).

Run 10
------

On the release 1.0.1 layout of run 10, with every memory held idle in scan shift, ``make
bist-results`` on the sign-off's gate simulation of the final netlist gave a pass for all six
memories, alone and together, from every start (seed1, seed2, seed3 and ones; BIST RESULTS PASS).
``make bist-fault`` on run 10's final netlist passed with the same results as on run 08's:

.. code-block:: text

   BIST FAULT PASS: memory 0 (u_core.u_acc_lead_sum), storage word 0 bit 0 stuck at 1, expected 000001, all six 101, alone 101 100 100 100 100 100, 7 runs, 13 s
   BIST FAULT PASS: memory 1 (u_core.u_acc_lead_count), storage word 255 bit 31 stuck at 0, expected 000010, all six 102, alone 100 102 100 100 100 100, 7 runs, 13 s
   BIST FAULT PASS: memory 2 (u_core.u_acc_trail_sum), storage word 37 bit 17 stuck at 0, expected 000100, all six 104, alone 100 100 104 100 100 100, 7 runs, 13 s
   BIST FAULT PASS: memory 3 (u_core.u_acc_trail_count), storage word 128 bit 9 stuck at 1, expected 001000, all six 108, alone 100 100 100 108 100 100, 7 runs, 13 s
   BIST FAULT PASS: memory 4 (u_core.u_table0), storage word 201 bit 63 stuck at 0, expected 010000, all six 110, alone 100 100 100 100 110 100, 7 runs, 13 s
   BIST FAULT PASS: memory 5 (u_core.u_table1), storage word 3 bit 40 stuck at 1, expected 100000, all six 120, alone 100 100 100 100 100 120, 7 runs, 15 s
   BIST fault: 28 s
   BIST FAULT PASS: 6 of 6 runs pass, each memory flagged alone

Run 18, the 160 MHz grade
-------------------------

On the release 1.2.1 (160 MHz) layout of run 18, ``make bist-results
BIST_SIGNOFF=build/signoff/persimmon_160`` on the sign-off's gate simulation of the grade's final
netlist, with the core at 6.252 ns, gave a pass for all six memories, alone and together, from every
start:

.. code-block:: text

   start   all   m0    m1    m2    m3    m4    m5    bench
   seed1   pass  pass  pass  pass  pass  pass  pass  pass
   seed2   pass  pass  pass  pass  pass  pass  pass  pass
   seed3   pass  pass  pass  pass  pass  pass  pass  pass
   ones    pass  pass  pass  pass  pass  pass  pass  pass
   BIST RESULTS PASS

The runs last as many core cycles as on 1.1, 2,565 for one memory and 15,385 for six, and the
read first sees one memory's run over 2,567 cycles after the start's last bit.

``make grade-signoff`` runs ``make bist-fault`` on the grade's final netlist at the grade's bench
clock of 6.252 ns (``make grade-bist-fault`` alone) and writes its logs to build/grade/dft/bist_fault.
It passed with the same ``BIST_RESULT`` values as on run 10's netlist, each stuck bit flagged in its
own memory alone, with 11 judged runs each:

.. code-block:: text

   BIST FAULT PASS: memory 0 (u_core.u_acc_lead_sum), storage word 0 bit 0 stuck at 1, expected 000001, all six 101, alone 101 100 100 100 100 100, 11 runs, 34 s
   BIST FAULT PASS: memory 1 (u_core.u_acc_lead_count), storage word 255 bit 31 stuck at 0, expected 000010, all six 102, alone 100 102 100 100 100 100, 11 runs, 30 s
   BIST FAULT PASS: memory 2 (u_core.u_acc_trail_sum), storage word 37 bit 17 stuck at 0, expected 000100, all six 104, alone 100 100 104 100 100 100, 11 runs, 29 s
   BIST FAULT PASS: memory 3 (u_core.u_acc_trail_count), storage word 128 bit 9 stuck at 1, expected 001000, all six 108, alone 100 100 100 108 100 100, 11 runs, 29 s
   BIST FAULT PASS: memory 4 (u_core.u_table0), storage word 201 bit 63 stuck at 0, expected 010000, all six 110, alone 100 100 100 100 110 100, 11 runs, 29 s
   BIST FAULT PASS: memory 5 (u_core.u_table1), storage word 3 bit 40 stuck at 1, expected 100000, all six 120, alone 100 100 100 100 100 120, 11 runs, 29 s
   BIST fault: 64 s
   BIST FAULT PASS: 6 of 6 runs pass, each memory flagged alone

Runs 23 and 24, releases 1.4 and 1.4.1
--------------------------------------

On the release 1.4 layout of run 23, ``make bist-results
BIST_SIGNOFF=build/signoff/persimmon_spare`` on the sign-off's gate simulation of the final netlist,
with the core at 7.272 ns, gave a pass for all six memories, alone and together, from every start.
``make bist-results BIST_SIGNOFF=build/metal/signoff/persimmon_metal`` on the release 1.4.1 layout
of run 24 printed the same table:

.. code-block:: text

   start   all   m0    m1    m2    m3    m4    m5    bench
   seed1   pass  pass  pass  pass  pass  pass  pass  pass
   seed2   pass  pass  pass  pass  pass  pass  pass  pass
   seed3   pass  pass  pass  pass  pass  pass  pass  pass
   ones    pass  pass  pass  pass  pass  pass  pass  pass
   BIST RESULTS PASS

On both releases a run lasts 2,565 core cycles for one memory and 15,385 for six, and the read
first sees one memory's run over 2,567 cycles after the start's last bit, as on 1.1.

``make spare-signoff`` runs ``make bist-fault`` on the 1.4 final netlist and writes its logs to
build/spare/dft/bist_fault (``make spare-bist-fault`` alone). It passed with the same
``BIST_RESULT`` values as on run 10's netlist, each stuck bit flagged in its own memory alone, with
11 judged runs each:

.. code-block:: text

   BIST FAULT PASS: memory 0 (u_core.u_acc_lead_sum), storage word 0 bit 0 stuck at 1, expected 000001, all six 101, alone 101 100 100 100 100 100, 11 runs, 33 s
   BIST FAULT PASS: memory 1 (u_core.u_acc_lead_count), storage word 255 bit 31 stuck at 0, expected 000010, all six 102, alone 100 102 100 100 100 100, 11 runs, 28 s
   BIST FAULT PASS: memory 2 (u_core.u_acc_trail_sum), storage word 37 bit 17 stuck at 0, expected 000100, all six 104, alone 100 100 104 100 100 100, 11 runs, 31 s
   BIST FAULT PASS: memory 3 (u_core.u_acc_trail_count), storage word 128 bit 9 stuck at 1, expected 001000, all six 108, alone 100 100 100 108 100 100, 11 runs, 25 s
   BIST FAULT PASS: memory 4 (u_core.u_table0), storage word 201 bit 63 stuck at 0, expected 010000, all six 110, alone 100 100 100 100 110 100, 11 runs, 28 s
   BIST FAULT PASS: memory 5 (u_core.u_table1), storage word 3 bit 40 stuck at 1, expected 100000, all six 120, alone 100 100 100 100 100 120, 11 runs, 28 s
   BIST fault: 61 s
   BIST FAULT PASS: 6 of 6 runs pass, each memory flagged alone

``make metal-signoff`` does the same on the 1.4.1 final netlist, with its logs in
build/metal/dft/bist_fault, and passed with the same values:

.. code-block:: text

   BIST FAULT PASS: memory 0 (u_core.u_acc_lead_sum), storage word 0 bit 0 stuck at 1, expected 000001, all six 101, alone 101 100 100 100 100 100, 11 runs, 43 s
   BIST FAULT PASS: memory 1 (u_core.u_acc_lead_count), storage word 255 bit 31 stuck at 0, expected 000010, all six 102, alone 100 102 100 100 100 100, 11 runs, 39 s
   BIST FAULT PASS: memory 2 (u_core.u_acc_trail_sum), storage word 37 bit 17 stuck at 0, expected 000100, all six 104, alone 100 100 104 100 100 100, 11 runs, 39 s
   BIST FAULT PASS: memory 3 (u_core.u_acc_trail_count), storage word 128 bit 9 stuck at 1, expected 001000, all six 108, alone 100 100 100 108 100 100, 11 runs, 35 s
   BIST FAULT PASS: memory 4 (u_core.u_table0), storage word 201 bit 63 stuck at 0, expected 010000, all six 110, alone 100 100 100 100 110 100, 11 runs, 40 s
   BIST FAULT PASS: memory 5 (u_core.u_table1), storage word 3 bit 40 stuck at 1, expected 100000, all six 120, alone 100 100 100 100 100 120, 11 runs, 39 s
   BIST fault: 83 s
   BIST FAULT PASS: 6 of 6 runs pass, each memory flagged alone
