rc-study-1: layer RC of the global-route estimate, tried on freeze-6's route
=============================================================================

``freeze-6`` missed the RC correlation target (requirement 4 of the requirements: after global route, the estimated
delay on the 500 worst setup endpoints within 5% of the same endpoints' extracted delay after detailed routing at the
slow corner) with a worst error of 7.52% and 39 endpoints over. This record tries the estimate's layer RC, the lever
that requirement 4 gives the technology set-up, on that build's own databases: the global-route database
``5_1_grt.odb`` and the extracted endpoint list of the route, ``5_2_worst_endpoints.txt``. No stage ran again; each
line below is the global-route estimate of the same routed database under another layer RC.

Method
------

``scripts/rc_study.py variants`` (commit ``28f0771``) wrote the variants from the technology set-up of commit
``6a64d5f``, the kit's ``setRC.tcl`` and ``freeze-6``'s clock record (``make clock-rc-record``, in
``runs/freeze-6.rst``, "RC correlation"), and ``scripts/rc_estimate.tcl`` estimated each at 2 threads, the five side
by side:

- ``kit``: the kit's ``setRC.tcl`` resistance and capacitance, as ``freeze-6`` and release 1.0 had them.
- ``rules``: the extraction rules' wire resistance on every layer with the kit's capacitance, the technology set-up
  from commit ``6a64d5f`` on. ``setRC.tcl`` gives M2 0.0462 kohm/um where the rules that the extraction uses give
  0.0297, M3 0.0363 against 0.0313 and M4 0.0203 against 0.0180; M5 to M7 agree within 2%.
- ``signal_fit``: ``rules`` with each layer's capacitance per um from the clock record's least-squares fit on the
  other signal nets' detailed route (M2 0.1776, M3 0.1637, M4 0.1926, M5 0.1953, M6 0.1827, M7 0.1808 fF/um).
- ``rules_clock`` and ``signal_fit_clock``: the same, with the clock nets alone taking a second estimate under
  ``rules`` with every layer's capacitance times 0.824, the record's extracted over estimated clock wire capacitance
  (3,062 over 3,716 fF); ``scripts/spef_nets.py`` keeps their nets of that estimate, which is read over the first.

``scripts/rc_study.py compare`` then takes the check's 500 endpoints, the stage's worst by its own slack in
``5_1_worst_endpoints.txt``, whose arrivals ``scripts/rc_estimate.tcl`` times under each variant, and compares them
with the extracted arrivals. The study times the slow corner alone (with a second corner defined, ``read_spef`` of the
clock nets dropped every other net's estimate); an arrival does not depend on the other corner. The ``kit`` line
repeats the check's own result on this build: 7.52% worst at ``dec_slot_valid[2]`` and 39 endpoints over. The median
printed is the signed one, where the check prints the median of the absolute error.

A first version of the study chose its 500 endpoints afresh, on its own port budgets, and counted 58 over for ``kit``
where the check counted 39; a review of the scripts found it, and the figures below are from the corrected
``scripts/rc_estimate.tcl`` and ``scripts/rc_study.py`` of commit ``fb16191``, at 1 thread a variant.

Result
------

::

    kit              signed median +2.83%  lowest -1.36% (dec_slot[239])  highest +7.52% (dec_slot_valid[2])  over 5%: 39
    rules            signed median +1.95%  lowest -2.24% (dec_slot[239])  highest +6.34% (dec_slot_valid[2])  over 5%: 1
    signal_fit       signed median +3.06%  lowest -1.10% (dec_slot[239])  highest +8.94% (dec_slot_valid[2])  over 5%: 8
    rules_clock      signed median -0.47%  lowest -5.30% (dec_slot[239])  highest +3.22% (dec_slot_valid[2])  over 5%: 13
    signal_fit_clock signed median -0.25%  lowest -5.19% (dec_slot[239])  highest +4.72% (dec_slot_valid[2])  over 5%: 5

- The extraction rules' resistance removes most of the misses: the long M2 to M4 nets lose their excess (on the
  ``wmask_in`` paths of the ``u_tagged_table`` macros the last wire was estimated at 30.3 ps against 13.6 ps
  extracted), and only ``dec_slot_valid[2]`` stays over, at 6.34%. It is the technology set-up from commit
  ``6a64d5f`` on, since it takes the extractor's own figure and no fit.
- A capacitance fitted on the signal nets' detailed route raises every estimate, since the global route of the short
  nets is longer than the detailed one, so a capacitance per um of detailed route overstates them further; it makes
  things worse.
- Scaling the clock nets alone to their extracted capacitance centres the errors (median near 0) but moves them all
  down:
  the clock's excess of 15 to 25 ps had hidden an under-estimate of the same size on the data paths to
  ``dec_slot``, where a net of 87 fF driven by ``u_steer/place6213`` has 40 ps more wire delay extracted than
  estimated, and those endpoints fall to -5.3%. The errors of the data paths alone span about 10%, so no scale of the
  layer RC brings all 500 endpoints inside 5% on this route; the correlation depends on the route as much as on the
  RC.

The estimate's remaining error on ``dec_slot_valid[2]`` is half clock (the launching register's clock arrives 23.5 ps
later in the estimate than extracted) and half data (the net from ``_04_`` to the output buffer ``output8042`` is
estimated at 18.4 fF and extracts at 10.2 fF, a global route about twice as long as the detailed one).

The study's estimates are in ``/var/cache`` on the machine that ran it and are not kept; the variants are written
again by ``make rc-study`` on any finished build. On a build from commit ``6a64d5f`` on, ``rules`` is the build's own
estimate and ``kit`` the earlier one.
