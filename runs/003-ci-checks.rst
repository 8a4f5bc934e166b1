003: First run of the CI checks on a placed database
====================================================

``flow/ci_check.tcl`` was first run by hand on the globally placed depth-48 database, once
with each mode's SDC. Both runs failed, and each failure was the flow's, not the check's.

Unconnected supplies
--------------------

Both modes reported the port buffers that ``buffer_ports`` adds just before global
placement::

    FAULT supply: output794/VDD is not on a POWER net
    FAULT supply: output794/VSS is not on a GROUND net
    ...
    FAULT supply: 246 more supply pins unconnected

The stock flow runs ``global_connect`` again only in its final report, so every cell added
after the power grid (port buffers, repair buffers, scan nets' drivers) stays off the supply
nets until then. ``flow/post_global_place.tcl`` and ``flow/place_repair.tcl`` now run
``global_connect`` after their changes.

``check_power_grid`` on the same database listed every standard cell as unconnected
(``PSM-0039``, then ``PSM-0069``), because cells are not on their rows before detailed
placement. The check now runs it with ``-floorplanning``, which takes the fixed instances
only (SRAMs, taps) and reported both nets whole::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Shift mode
----------

With ``constraints/shift.sdc``, ``check_setup`` found 7,984 unconstrained endpoints, every
scan input and two scan outputs. The shift SDC holds ``scan_en`` at 1, which reaches the SE
pin of each clock gate, and OpenSTA then passes no rising edge through the gate, so every
register behind one is unclocked (the sign-off command times these registers itself). The
check now moves the constant in shift mode from the port to the scan flops' SE pins, so the
gates stay transparent. ``check_setup`` is then clean in both modes.

========================== ============ ============
fault                      func before  shift before
========================== ============ ============
sdc warnings               0            0
check_setup lines          0            7,985
unconnected supply pins    266          266
grid connectivity          failed       failed
========================== ============ ============

After the changes to the check, shift mode's constraints and grid passed on the same database.
The supply faults stay until a database placed with the ``global_connect`` fix is checked
(run 004).
