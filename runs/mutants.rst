Surviving mutants of the mutation check
=======================================

The mutation check of the whole sign-off run of commit ``274ba3b`` caught 26
of 30 mutants drawn over all modules (bar 26) and 18 of 20 in control logic
(bar 14). We went through the six survivors one by one. For each we read
what the change does at the block's ports, and either wrote a directed test
from the interface specification that the unchanged design passes and the
mutant fails, or proved that no port can show it.

Each test was checked by typing its mutant into a scratch copy of the RTL,
with the RTL assertions taken out as the mutation check takes them out, and
running the Verilator build of the testbench on that copy. The bench still
has 12 runs, the most the check allows, so the new tests run after the
existing test of three runs, which now name two or three tests each.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
     - test or proof
     - failure seen on the mutant
   * - ``cmd_queue.sv:76``, the same-burst conflict with one queue entry
       never recorded
     - caught
     - ``same_burst``, run ``test=order,same_burst,write_wrap``
     - ``same-burst test: the READ passed the WRITE in queue entry 11``
   * - ``wb_ctrl.sv:134``, write-buffer slot 72 freed whenever the
       completion register holds tag 72
     - caught
     - ``write_wrap``, same run
     - ``SDRAM write of burst 0x823c10 does not carry the oldest data written
       to it``
   * - ``clock_mux.sv:9``, scan_clk inverted into the mem tree
     - caught
     - ``scan_clock``, run ``test=axi,scan_clock``
     - ``output changed 20.0 ns after the rising edge of scan_clk``
   * - ``scheduler.sv:92``, the older-hit flag of queue entry 6 stuck at 1
     - caught
     - ``miss_behind_hits``, run ``test=starvation,miss_behind_hits``
     - ``miss in queue entry 6: PRECHARGE 693 cycles after the last hit, at
       most 10 allowed``
   * - ``addr_mapper.sv:145``, the plane register of the RW walker not reset
     - equal at the ports
     - proof ``mapper`` in ``models/mutants``
     - none possible
   * - ``sdram_ctrl.sv:218``, the tRCD copy loaded by the CLOSING rule in
       every state
     - equal at the ports
     - proof ``controller`` in ``models/mutants``
     - none possible

Same-burst conflict
-------------------

The record of the last run expected the READ to WRITE turnaround hold to
keep same-burst order by itself. It does, except in the case that the
scheduler's own comment names: with a tRCD of one cycle, a WRITE hit made by
the ACTIVATE of the cycle before has not yet raised the hold. The test sets
tRCD and tRP to 1 and, in each of 13 power-up waits, queues k READs of one
row of bank 1, then a WRITE and a READ of one burst in another row of bank 1.
The WRITE therefore takes queue entry k, and its row opens 9 cycles after
the last of the k READs, inside the turnaround. The queued READ may then go
at once, and only the recorded conflict holds it back.

The mutant of the current draw drops the conflict with entry 11 only. The
first version of the test, with the WRITE in entry 1, passed on it, so the
test now covers entries 1 to 13. Entry 0 is not covered, because a READ must
go ahead of the WRITE to start the turnaround.

Write-buffer slot freed by any completion
-----------------------------------------

The mutant clears the busy flag of slot 72 in every cycle in which the
completion register holds tag 72, valid or not. That happens when slot 72
is refilled right after its own completion, which a full buffer does. The
slot then looks free, and the next pass of data may overwrite it before its
burst has been read for the SDRAM. The earlier write backlog never showed
this, because there the next burst went to the pins a few cycles after the
completion.

The test fills all 128 slots in the power-up wait and keeps the buffer full
for three passes. tREFI is set only 8 cycles above tRFC, so the SDRAM takes
one burst between two refreshes, about 70 cycles apart, and every slot still
holds its burst when the next pass reaches it. A first version that relied
on one row change at slot 72 passed on the mutant, because a 128-burst
request is taken into the walker only after most of the previous one has
been sent, so its data arrived too late to refill slot 72 at once. The
present test fails on the mutant and on the same change moved to slot 5.

Test clock into the mem tree
----------------------------

The functional runs never enter test mode, so nothing looked at the mem
tree on scan_clk. The new test enters test mode with scan_en low after a
normal bring-up. core_clk is slowed to the 40 ns scan period and scan_clk
follows it, so the existing port drivers stay in step with the trees, and
the SDRAM model is clocked by scan_clk as the mem tree is. In test mode the
test writes and reads registers at every scan_clk edge, applies a
configuration with a 40-cycle refresh interval, and moves one MC burst
through both crossings and the SDRAM pins. The SRAMs are disabled in test
mode, so the beats and the commands are checked, not the data. Every output
must change within 5 ns of a rising edge of scan_clk, and on the mutant the
SDRAM pins change 20 ns after it. A full reset then returns the block to
its functional clocks. design.json now gives scan_clk its 40.0 ns period,
which the check confirmed as applied.

Older hit stuck for one queue entry
-----------------------------------

The mutated term is the one of entries 6 and 1, so entry 6 never counts as
a closing miss and its row is closed only by the next refresh. The test
repeats a mem reset 13 times. In each power-up wait it queues k row hits of
bank 0 and then one miss of bank 0, which takes queue entry k, for k from 1
to 13. Once the last hit has gone nothing else is queued, so the PRECHARGE
must come within 2 cycles of its rule. Entry 0 is covered by the row-miss
checks at the end of the starvation test.

A debug build that printed queue indices confirmed that the WRITE of the
same-burst test and the miss of this test land in entries 1 to 13 in turn.

Proofs
------

``models/mutants/prove.py`` makes the mutant from the RTL text and proves a
miter of the module and its mutant, with shared inputs and both started in
reset, with SymbiYosys. The RTL's own assertions are left out of the miter.
Before each proof a check run adds a change that does reach the compared
outputs and must end in a counterexample, so a miter that compares nothing
cannot pass. A proof also fails when its mutation site is no longer found
in the RTL. ``make model`` runs both after the protocol models.

* ``mapper``: the walker reads the plane only together with ``mbx``,
  ``mby`` and ``pair``. The reset clears those, at those values both planes
  map to bank 0, row 0 and column 0, and every load sets the plane again.
  The miter compares every port of ``addr_mapper`` and passes with the PDR
  engine in about 15 seconds. Its check run also leaves ``mby`` of the RW
  walker without reset. The mutation check of this change also proved the
  mutant equivalent by itself.
* ``controller``: the tRCD copy is loaded early only while a new
  configuration waits for its mode load, and the scheduler reads it only at
  an ACTIVATE. An ACTIVATE picked in the one RUN cycle before the closing
  sequence loads a different count into its bank timer, but no READ or
  WRITE can be picked before that bank has been closed again. The miter
  holds the scheduler and the SDRAM controller twice, with the queue and
  the configuration loads free, and compares the pins, the picks, the issue
  vector and the buffer ports. The PDR engine gave no result on this miter
  within 12 minutes at the design's queue depth of 14, nor within 16
  minutes at a depth of 2. The miter therefore also asserts the invariant
  above: every other register is equal in both halves, and the tRCD copy,
  the bank timers and the write hold taken from them differ only while a
  mode load is due or the banks are closed for it. k-induction of depth 1
  proves the whole in about 15 seconds at a queue depth of 4, and at a
  depth of 2. At depths 8 and 14 neither k-induction nor PDR finished
  within 15 minutes. The scheduler reads the tRCD copy at one place,
  whatever the number of entries, but the proof is not at the design's
  depth. Its check run also compares the tRCD copy itself. This mutant was
  not in the current draw.

Results
-------

The mutation check moved its draw with the change of the reset module, so
the survivors of the last run are not all drawn again.

.. list-table::
   :header-rows: 1

   * - run
     - all modules (bar 26)
     - control logic (bar 14)
     - survivors
   * - ``274ba3b``, last sign-off run
     - 26 of 30
     - 18 of 20
     - the six above
   * - ``797800f``, first tests
     - 29 of 30
     - 20 of 20
     - ``cmd_queue.sv:76`` for entry 11
   * - ``44b0c41``, tests widened
     - 30 of 30
     - 20 of 20
     - none

In the last run the check reported::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 33 s
    PASS  mutants      2 of 2 items passed, 162 s
    all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

A few mutants count as caught because a run hung on them until the bench
watchdog instead of failing earlier, and which ones varies with the load on
the machine: ``axi_regs.sv:258`` in one run, ``clock_gate.sv:9`` and
``scheduler.sv:160`` in the next, each in the part of its run that existed
before.

On netlists that ``make final`` built from this branch, the gate-level
check passed 24 of 24 items, every run on the synthesized and on the final
netlist from three random starts and from all ones. Coverage stayed at
99.3% of lines and 98.3% of branches.

What was not checked
--------------------

* The whole sign-off has not been run on this branch, only the lock,
  design, bench, coverage, mutants and gate-level checks. The three
  extended runs also passed in the four-state simulator on the RTL.
* ``same_burst`` does not cover queue entry 0.
* The controller proof runs at a queue depth of 4, not 14.
* The 12 runs together take about 7 seconds in Verilator on this machine,
  of which the three extended runs take about 2.
