r07: recorded sign-off of the frozen design
===========================================

``signoff run signoff/bejar_cvk.toml --record`` ran every check at commit
ae59df4 on the layout of r05 (built from the frozen RTL of 50bf8be; nothing
of the flow or the RTL changed between them) and wrote runs/signoff.csv. It
took 14 minutes on 8 threads, beside another run. The verdict::

   SIGNOFF PASS bejar_cvk: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The figures equal those of r05: setup +28.2 ps (func, SS), hold +7.3 ps
(FF), power 55.4 mW (est.), IR drop 1.32% (est.), 0 DRC violations on the 42
windows drawn. The bench now catches 28 of 30 mutants of the default draw,
with survivors 0 and 30 (r06). The project's own checks were run by
``make signoff`` on the same layout in r05 and all passed.

Not judged here: DRC outside the 42 windows drawn, macro timing beyond the
typical-only view (paths that touch the macros are estimates), and 395
compare points of the cluster distance that rest on random cycles in the
rtl check.
