Release 1.1 (F7)
================

Release 1.1 keeps the database of release 1.0 and changes the hand-off views,
the project's hand-off check, one bench case and the scripts around the ECO.
F7 was ``make signoff SIGNOFF_FLAGS="-j 8 --record" RUN=F7`` in a clean
checkout of commit ba00e73 with an empty build folder (85 minutes), followed
by ``signoff run signoff/mendoza_ace.toml -j 8 --release`` and ``make
layout-picture`` on its database. ``make signoff`` now writes the hand-off
files before the command runs, so ``make handoff``, ``make handoff-check``
and ``make handoff-selftest`` all ran from that same clean tree.

Changes since F6
----------------

- Abstract. The LEF written by ``write_abstract_lef`` obstructed Metal1 to
  TopMetal1 only from 10.71 um above the south edge, because its obstructions
  start at the lowest shape of the layout. In the final layout the strip below
  holds nothing but the boundary layer. The views stage now obstructs each
  layer from Metal1 to TopMetal1 over the whole outline, less the pin shapes
  of that layer (scripts/handoff_abstract_obstructions.py).
- Timing models. ``VDD`` and ``VSS`` were plain inputs. Each model now has a
  voltage map at its corner's voltage, the two supplies as ``pg_pin`` groups,
  and a related power and ground pin on every signal pin
  (scripts/handoff_liberty_supplies.py).
- Hand-off check. New items: the cover of the outline on each of the six
  layers, pin access, the supply groups as OpenSTA and Yosys read them
  (failing on any warning that names them), the minimum port delays read from
  ``sdc/func.sdc``, and port hold from the fast model. The self-test adds
  three spoils: the old abstract, ``VDD`` given as a signal pin, and an input
  hold arc 1 ns longer.
- Manifest. With ``--record`` the run rewrites runs/signoff.csv, which marked
  the tree of 1.0 as modified. The hand-off files are now written before the
  command runs, with the tree state that make found at the start.
- Bench. The ``resets`` run places ``rst_n`` either side of the ``hclk`` edge
  that samples the settings acknowledge and reads ``STATUS`` on every edge.
  Survivor 17 of F6 (the acknowledge without reset) read ``COMMIT_PENDING``
  as 1 for one ``hclk`` cycle longer, and the run now fails on it.
- Scripts. One loop report (flow/loops.tcl), one proc for the ECO's buffer
  insertions, and the ECO's closing timing read in a session of its own.
  The old closing lines gave -9.018 ns of setup, because the shift input
  delays on the two resets were set with a reference pin and cannot be
  unset.

Results
-------

The database is the same as F6's. Every figure of the sign-off is unchanged,
and the loop report, clock report, pin order and both pictures came out byte
for byte as F6's.

::

   SIGNOFF OPEN mendoza_ace (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL mendoza_ace (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   eco: func slow worst setup slack +0.086 ns, hold +0.120 ns
   eco: func fast worst setup slack +1.646 ns, hold +0.030 ns
   PASS manifest: 10 files match, run F7, commit ba00e73433554c9d08eb5559dea14561a7c8b5b9, tree clean
   handoff check: PASS, 31 checks
   PASS handoff_selftest: the check failed on exactly the five spoils

.. list-table::
   :header-rows: 1

   * - Figure
     - F6 (release 1.0)
     - F7 (release 1.1)
   * - Sign-off verdict
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF OPEN, 28 passed
   * - Release verdict
     - SIGNOFF FAIL, 29 passed
     - SIGNOFF FAIL, 29 passed
   * - Mutants, all modules
     - 24 of 30
     - 25 of 30
   * - Mutants, control logic
     - 16 of 20
     - 16 of 20
   * - Setup, hold (sign-off)
     - +0.086 ns, +0.032 ns
     - +0.086 ns, +0.032 ns
   * - ECO closing lines, func slow setup
     - -9.018 ns
     - +0.086 ns
   * - Hand-off check
     - 19 checks, manifest tree modified
     - 31 checks, manifest tree clean
   * - Abstract cover, each layer from Metal1 to TopMetal1
     - 99.1356% (not checked then)
     - 100%
   * - Port hold from the fast model
     - not checked
     - ``fe_*`` +0.074 ns in, +0.157 ns out; ``ahb_*`` +0.065 ns in,
       +0.340 ns out

The sign-off's ``record`` item wrote the same 16 figures that F6 had
written, so runs/signoff.csv did not change.

Open and unchecked
------------------

- Mutants. Survivors 5, 10, 11, 12 and 21 remain, and 25 of 30 stays below
  the 26 needed. ``signoff/pending`` gives for each why no port differs.
- The timing models carry no OCV derating, since ``write_timing_model`` sets
  it aside, and each output arc is the latest path at its corner. Port hold at
  the outputs is therefore read from a clock-to-output that can be later than
  the earliest one, which the integration notes list as not checked.
- No chip router was run against the new abstract. The check finds every pin
  on the outline and clear of obstructions on its own layer.
