route-4-eco: the kit-update ECO on route-4
==========================================

``make eco views-eco`` (eco/kit_eco.tcl at commit 1f4f187) on a copy of route-4's final database, with the kit files of
``scripts/kit_update.py``. A first try stopped in setup repair on RSZ-0074 (the resizer built a buffer tree from the
incremental global route's partial trees once the 20 ps margin asked for more moves), so setup repair now skips
rebuffering.

================================== ============ ============ ============ ========= ============
step                               setup WNS    hold WNS     shift hold   cells     std area
                                   (slow, ps)   (fast, ps)   (fast, ps)             (um2)
================================== ============ ============ ============ ========= ============
frozen route-4, +12% extraction    +21.7        +11.1        +10.3        119,613   14,331.0
replacements and electrical repair +3.9         +11.1        not timed    119,613   14,563.3
setup (20 ps) and hold repair      +20.1        +11.1        not timed    119,615   14,563.9
whole-die route, extracted         +1.7         +11.0        not timed    119,615   14,563.9
Vt swap, 27 cells                  +15.0        +11.0        +14.9        119,615   14,563.9
================================== ============ ============ ============ ========= ============

All figures are the flow's, with the updated extraction. The capacitance took 9.3 ps of route-4's 31.0 ps, the
replacements 17.8 ps more. Repair added 2 cells and resized 175; legalisation moved 2,238 of the 5,464 new or resized
cells and no other. The stage counts 153 changes of 119,613 frozen standard cells (0.13%) besides the replacements. The
whole-die route (0 markers) cost 18.4 ps against the repair's estimate, more than the 11 ps of route-3-eco, and the Vt swap
on the routed database gave back 13.3 ps without touching a wire. The finish stage's checker gave 1,323 markers with decaps
and the same with plain fillers.

Sign-off. ``make signoff-eco SIGNOFF_FLAGS=--record`` at commit 183302d ran the whole ``signoff run`` of
``signoff/pawpaw_cpe_eco.toml`` (every corner extracted with the updated rules) and the own checks::

    SIGNOFF PASS pawpaw_cpe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +15.0 ps (SS), hold +11.0 ps (FF, both modes), clock skew 42.0 ps, power 64.5 mW, IR drop 0.89%, no DRC violation on
the default draw. ``check-eco``: 0 of 5,311 banned instances left, SRAMs unchanged, 13 of 114,302 other standard cells
changed (2 added, 11 moved, none removed) and 165 resized in place. Scan shift, four-state reset, targets and the clock
tree (43.7 ps skew) passed, and each fault run failed as it must.
