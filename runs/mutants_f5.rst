Surviving mutants of the last whole sign-off run
================================================

Seven mutants survived the mutants check of the whole sign-off run r11 (numbers
6, 23, 90, 92, 98, 107 and 108 of its draw, with the seed as drawn). Each was
made again by hand in a scratch copy of the RTL, switched on at run time, and
the bench was built against that copy as the bench check builds it. With each
mutant on, all eleven runs of the bench's list passed, on the RTL of commit
a3dc5d9 and again on the group engine of commit d68823c (the group limit race
fix, with mutants 23, 92, 98, 107 and 108). No bench check was added, because
none of the seven changes a port in a way that a run can aim at and the
specification decides. Mutant 6 is proved to change only the address pins of
idle macros. The other six remain survivors, for the reasons given below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Effect at the ports
     - Test or proof
     - Result
   * - 6
     - ``rtl/mbist.sv:78``, ``test_addr`` resets to 16 instead of 0
     - The march address holds 16 from a core reset until the first
       operation of a run. It reaches the macros only in the first cycle of
       a run, when ``test_active`` is high and no read or write is enabled.
     - Proof by induction (below)
     - Proved: the macro pins differ only in the address while the macro is
       idle
   * - 23
     - ``rtl/group_engine.sv:1096``, ``!glim_read_config`` stuck at 1 in
       ``glim_read_final``
     - A final read and a limits read would share one cycle of the group
       limits port, and the final would use the limits word. Limit accesses
       are taken only outside the rebalance window and final reads run inside
       it, so no sequence is known that shows it.
     - Proof attempted, not closed
     - Survives, undecided
   * - 90
     - ``rtl/mbist.sv:97``, ``second`` kept at the start of a run
     - Only after a run stopped in the middle of a read and write pair. The
       next run begins ``up(r0, w1)`` at word 0 with the write, skips that
       one read, and sets done one cycle earlier.
     - None
     - Survives
   * - 92
     - ``rtl/group_engine.sv:1222``, ``load_read`` stuck at 1 in ``scr_ce``
     - The scratch macro reads in every cycle that has no other access. Each
       user of the scratch data takes it two cycles after its own read.
     - None
     - Survives (extra reads, not proved)
   * - 98
     - ``rtl/group_engine.sv:848``, a class maximum write is no longer blocked
       by ``clear``
     - A class maximum write that meets a single cycle of ``clear`` is kept.
       A core reset gives at least two cycles of ``clear``, its own and the
       ``init_start`` of its release, and clears the write again, so only
       the MBIST exit, one cycle after the write is taken, shows it.
     - A sweep of core resets, not kept (below)
     - Survives
   * - 107
     - ``rtl/group_engine.sv:287``, ``ewma_phase == 3'd4`` inverted for
       ``ewma_backlog``
     - The group's backlog flag for the class level is sampled one cycle
       earlier in its estimator step. Only a backlog event of that group in
       that cycle changes a rate.
     - None
     - Survives
   * - 108
     - ``rtl/group_engine.sv:1057``, ``op_valid && !mnt_ready`` stuck at 1
       in ``op_stale``
     - A group limit write in the cycle in which that group's rewrite is
       taken marks the next rewrite, loaded in the same cycle, as stale. That
       group is then rewritten a second time with the same rates.
     - None
     - Survives

Mutant 6
--------

The proof compares two copies of ``mbist`` from a start of zeros, the RTL and
the mutant made by ``sed "s/      test_addr <= '0;/      test_addr <= 7'h10;/"``,
with shared inputs and one ``sram_sp_128x64`` and one ``sram_1r1w_128x64``
wrapper on each copy, the macros being black boxes. The property holds when
``done``, ``fail``, ``mbist_exit`` and ``test_active`` are equal, every macro
enable, write enable and write data pin is equal, and each address pin is
equal whenever its read or write enable is high. Both copies have one added
output that carries ``state``, ``element``, ``address``, ``second``,
``drain_count``, ``start_sync``, ``start_q``, ``check_valid`` and
``check_data``, and the property also requires it equal, so that the
induction holds. Yosys 0.69 with ``read_slang``, then ``proc; flatten;
opt_clean`` and ``sat -tempinduct -prove ok 1 -set-init-zero -maxsteps 12``,
reports::

    Base case for induction length 2 proven.
    Induction step proven: SUCCESS!

The macro models read and write only while their enables are high, so the
changed address is never used. Without the added output the induction step
failed up to length 12, because the two copies' sequencer states could differ
in an unreached state. The proof files were kept in the build folder and are
not in the repository.

Why the others survive
----------------------

Mutant 90 changes no fail flag with fault-free macros. The one-cycle shift of
``done`` can be seen only through ``MBIST_STATUS``. That bit crosses to
``tck`` through a synchronizer, and a status scan lasts about 40 TCK cycles
(800 ns), so a shift of 0.833 ns is not resolved. The bench may not reach
inside the design to watch the march, nor inject a macro fault.

Mutant 98 needs a class limit write to be taken exactly one cycle before the
MBIST exit. During the march the core is not ready, so such a write can only
be one that waited in the station through a rebalance that ends during the
march, and the exit is set by a TAP update at TCK resolution (24 core cycles).
A sweep was tried in the run ``resets``. A class maximum write was sent, and
the core reset was asserted 10 to 24 cycles after its request was driven,
one reset for each cycle. With mutant 98 on, 3 of the 15 writes were
acknowledged and 12 refused, the class maximum read 0 after every reset, and
the run passed. The same sweep with resets held low for one cycle, outside
the four cycles of the specification (Landing-RRB specification, Clocks,
resets and modes), also passed with the mutant on, because the release
raises ``init_start`` in the next cycle and the write is cleared again. The
sweep added 5 us of simulated time (0.36 s) to the run and caught nothing, so
it was not kept.

Mutant 107 moves the cycle in which the group's backlog is taken for the class
level by one. The specification (Landing-RRB specification, Backlog and
Rebalance) does not fix that cycle, so a check cannot decide which value is
right, even with a backlog event in that cycle.

Mutant 108 costs one more group memory operation, which writes the same rates
again. The state of a node is reported only when it changes, so the only
trace at the ports is the timing of later maintenance, and the trigger is a
limit write that meets an internal one-cycle event.

Mutant 23 would be equivalent if final reads never ran outside the rebalance
window. An induction proof was tried on the group engine with the rebalance
controller, with limit accesses taken only outside the window as in
``rebalance``, and with three invariants that tie the node jobs, the finals
and the window together. It failed, because with the lanes' group sums left
as free inputs the engine can start more than 16 node jobs in one rebalance
and end the window with a final still running. A proof would need the lanes
in the cut, which was not tried.

Mutant 92 only adds scratch reads, which is the class that sign-off sets
aside when it can show that no output uses them. As read from the RTL, the
group engine's result, load and merge paths and the lanes' responses each
take the read data two cycles after their own read. This is an argument, not
a proof.

Runs
----

Every run was made with ``+verilator+seed+1`` and the clock period of 0.833
ns, on benches built at 2 threads in about 2.5 minutes each, with two runs at
a time. The bench check of sign-off, ``signoff run signoff/rrb.toml -j 2
--only lock,design,bench``, passed on commit a3dc5d9 with 16 of 16 items in
98 s, building included, and its eleven runs took 31.6 s together. The bench
is unchanged, so that figure stands before and after.

.. list-table::
   :header-rows: 1

   * - RTL
     - Mutants on
     - Runs
     - Result
     - Sum of run times (s)
   * - a3dc5d9
     - none
     - 11
     - all pass
     - 30.2
   * - a3dc5d9
     - 6, 23, 90, 92, 98, 107, 108, one at a time
     - 77
     - all pass
     - 29.6 to 35.4 for each mutant
   * - d68823c group engine
     - none
     - 11
     - all pass
     - 29.0
   * - d68823c group engine
     - 23, 92, 98, 107, 108, one at a time
     - 55
     - all pass
     - 27.3 to 35.5 for each mutant
