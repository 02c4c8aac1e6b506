..
   ===========================================================================
   r15_slice_outline.rst : slice outline to its die-area goal
   ===========================================================================

===========================================
R15 Slice outline to its die-area goal
===========================================

The sign-off limits gained a die-area goal at each level when the RTL was
frozen: at most 7,500 um2 for the slice and 108,600 um2 for the top. R10's
slice was 123.12 x 61.56 um (7,579 um2, 220 rows), so it missed its goal by
about 1%. The top of R13 was already inside its own goal (108,516 um2).

Cause and fix
=============

The floorplan sized the core for the grown cell area at 54% and then added
row pairs until the core held it, so it rounded the die up. The floorplan
now takes row pairs off again while the die exceeds the goal of the sign-off
limits (``max_die_area`` in the slice settings). At 218 rows the die is
122.04 x 61.02 um (7,446.9 um2) and the grown utilization 54.4%.

R15 (commit 606ca02) was that outline alone. Its whole sign-off run passed
every check but one: IR read 0.97% on VDD and 1.01% on VSS against the
slice's 0.8%, at the even reorder bank.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1803 s
           fail drop/VDD: 0.96557 % (at most 0.8), 6.76 mV at u_collar_even.u_sram.u_macro (88.9, 43.248)
           fail drop/VSS: 1.0087 % (at most 0.8), 7.06 mV at u_collar_even.u_sram.u_macro (86.5, 42.864)

A macro is 8.36 um wide, and its M4 supply bars are joined only where the
core's M5 strap pairs cross it, at a 5.4 um pitch. The narrower core moved
the even bank 1.1 um west to 84.72 um, where one pair crosses it instead of
two. The floorplan now moves each macro west on its 48 nm grid until two
whole pairs cross it (commit f48d669); the even bank stands at 82.32 um, and
its channel to the odd bank grows by 2.4 um. The strap settings are shared
by the floorplan and the grid script.

R16 (commit f48d669) is the slice that the top is now built on. Its whole
sign-off run with ``--record`` ends in SIGNOFF PASS with 28 checks passed.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1652 s
   SIGNOFF PASS igu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
=======

The figures of the three slices are given below. Slack, IR and area are
the sign-off command's, routed utilization is the project's layout_figures
check, and overflow is the global-route stage's last count before detailed
routing, which ended with no route markers in all three.

=================================== ============== ============== ==============
Figure                              R10            R15            R16
=================================== ============== ============== ==============
Rows, die (um)                      220, 123.12 x  218, 122.04 x  218, 122.04 x
                                    61.56          61.02          61.02
Die area (um2), goal 7,500          7,579.3        7,446.9        7,446.9
Setup, worst mode, SS (ps)          +30.7          +51.9          +35.7
Hold, worst mode and corner (ps)    +12.0          +14.1          +11.4
Global-route overflow (tracks)      17             27             37
Routed utilization (layout_figures) 53.4%          55.1%          54.3%
IR VDD, VSS (limit 0.8%)            0.69%, 0.68%   0.97%, 1.01%   0.67%, 0.71%
Verdict of the whole run            SIGNOFF PASS   FAIL (ir)      SIGNOFF PASS
=================================== ============== ============== ==============

The top is rebuilt on R16's views (record R16).

Not checked
===========

The slice's timing through the macros rests on their typical-only Liberty,
so its slack is an estimate, as before.
