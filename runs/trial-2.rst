trial-2: placement after the straddle flag change, as CI runs it
================================================================

The CI target (``make ci``) from a fresh clone at commit 712b6a5, whose RTL is that of commit 4b96a81, at 4 threads for the
flow and 3 for the mutants. It confirms the placed timing after the straddle flag change and measures the time CI takes.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-1
     - trial-2
   * - Synthesised cells
     - 64,862
     - 64,908
   * - Core (um)
     - 196.83 x 131.22
     - 196.83 x 131.22
   * - Utilisation after detailed placement
     - 46.1%
     - 46.1%
   * - SLVT share
     - 10.1%
     - 10.4%
   * - Setup WNS at placement (ps)
     - +107
     - +105
   * - Worst endpoint
     - ``u_steer/pick_end[14]``
     - ``u_steer/buffer_used[2]``

::

    worst slack max 104.93
    utilisation 46.1% (11918 um2 of 25828 um2)
    SLVT 6738 of 64751 cells (10.4%, cap 28%)
    SIGNOFF PARTIAL ibp (not signed off): 4 passed; not applicable: lock
    check_floorplan: all passed

The sign-off size check on this synthesis (``signoff run --only size``, run on the clone) counts it as::

    PASS  size         2 of 2 items passed, 36 s
            pass cells: 59664 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    figures: synth_cells=64896 logic_cells=59664 registers=8503

The floorplan check failed once in this run, on the global placement database: 352 cells lay inside a macro halo, which
global placement allows and legalisation removes. CI now checks the database after detailed placement, which adds about a
minute and a half, and the check passed there. The ``lock`` item is not applicable in a clone that has no locked folder
beside it. In CI it is.

Time: synthesis 5 min 48 s, floorplan, scan swap and grid 3 min, global placement 14 min, detailed placement with repair
1.5 min, ``signoff --early`` 2 min, at 4 threads. The mutant check took 11 min 37 s at 3 jobs beside it. It failed,
catching 23 of 30 mutants where 26 are needed, and the survivors are listed in ``signoff/pending`` until the bench catches
them.
