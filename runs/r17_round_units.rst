.. ----------------------------------------------------------------------
.. r17_round_units.rst     testbench runs at three round units
.. ----------------------------------------------------------------------

=========================================
Run r17: testbench at three round units
=========================================

The key cache of the third round unit exists only at ``ROUND_UNITS`` 3
(specification, section 9). The sign-off testbench builds the block at
its default of 2 and may not override a parameter, so until commit
9148b63 no test in CI built the cache. A fault that empties the cache
read in ``rtl/hrc_key_store.sv`` (line 160, ``cache_key`` then stays 0)
passed every CI test.

``make bench-units`` (``scripts/bench_units.py``) now runs the
testbench at 3 units. It copies ``rtl/hrc_cipher.sv`` with its
``ROUND_UNITS`` default set to 3 into the build folder, and fails unless
that file has exactly one such default. Every other source is read in
place from the lists of ``design.json`` and the macro models of the
sign-off configuration, and the clock gate cell comes from
``tests/sg13g2_slgcp_1.v``. The build uses Verilator as the sign-off
testbench does, and each of the twelve runs of ``design.json`` gets
``+units=3``. The testbench takes the expected ``ID`` from ``+units``
(default 2, so the sign-off runs are unchanged), so ``test=regs`` also
confirms that the build has three units. A run passes when its last
line is ``BENCH PASS`` and no line reports a failure. The target is part
of CI, beside ``make signoff-ci``, and of ``make signoff``.

1. Results
==========

Run r17a is ``make bench-units`` inside ``.ci/run`` on a clean clone
of 9148b63. Runs r17b and r17c ran the same script on the working tree
just before that commit, whose RTL, testbench and script were those of
9148b63. Run r17b had the fault of line 160 applied in a copy, and run
r17c is a probe at ``ROUND_UNITS`` 1 (``--units 1``), which CI does not
run.

====== ================================ ========== ==============
Run    Sources                          Runs       Build / total
                                        passed     (s)
====== ================================ ========== ==============
r17a   9148b63, 3 units                 12 of 12   89 / 154
r17b   9148b63 with the fault, 3 units  1 of 12    88 / 142
r17c   9148b63, 1 unit                  9 of 12    87 / 153
====== ================================ ========== ==============

With the fault, every run fails but ``test=bist_faults``. The first
lines of ``test=kat``:

.. code-block:: text

   BENCH FAIL: dn0 word 0 (upstream 00000000 sof 1, accepted at edge 797):
     seen fe1d1fd5, expected one of 79b1c48c(s0 CHOICE_IDLE, s1 CHOICE_START)
   BENCH FAIL: dn1 word 0 (upstream 00000000 sof 1, accepted at edge 797):
     seen 25ccf063, expected one of 7e0cbbd7(s0 fixed, s2 CHOICE_START)

At one unit three runs fail:

.. code-block:: text

   test=workload  stream rate 4.267 bits a cycle is below 8.0
   test=regs      held frame start sweep: 35 reads during the hold and
                  0 after the release
   test=rekey     register 01a8 running after re-key: read 00000003,
                  expected 00000004 (mask 00000006)

The workload run cannot pass at one unit, whose rate the specification
gives as 4.27 bits a cycle (section 9). Whether the failures of
``test=regs`` and ``test=rekey`` come from the testbench's waits or from
the RTL was not analysed.

2. Continuous integration
=========================

``.ci/run`` on a clean clone of 9148b63, with an empty environment and
no other run on the machine, passed 4 of 4 steps in 955 s (15 min 55 s).
``make bench-units`` ran beside ``make signoff-ci`` and the flow, whose
global placement took 780 s. ``signoff-ci`` passed design, bench,
coverage and mutants with the three survivors of release 1.5.

.. code-block:: text

   BENCH-UNITS PASS: 12 of 12 runs at ROUND_UNITS 3
   ci: 4 passed, 0 failed

3. Not checked
==============

* ``ROUND_UNITS`` 1 is run by no test in CI, and its two failures
  beyond the workload rate are open.
* Coverage, mutants and gate-level simulation count the block at
  ``ROUND_UNITS`` 2 only.
* No layout or timing was made at 3 units; the synthesized count in
  the specification, section 9, is the only figure of that size.
