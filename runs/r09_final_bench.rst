r09: sign-off with the final testbench
======================================

After the bench gained the checks for the second draw of mutants (commit
e54c346), ``make signoff`` ran again in the project's checkout, on 8 threads,
in 15 min 10 s. The layout was unchanged, since neither the RTL nor the flow
had changed, and the sign-off judged it with the new bench::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bejar_cvk: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

All six own checks passed with the figures of r05, and every recorded figure
equalled r07.
