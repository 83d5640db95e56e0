Run 8: release runs of both revisions
=====================================

Each revision's routed layout, as built by runs 6 and 7 in the clean clone,
was judged again with the release bars: ``signoff run --release``, with
nothing open and every figure within 2% of runs/signoff.csv. The base ran
the sign-off command alone (``--out`` of its own, beside the final
revision's run, 49 minutes); the final revision ran as
``make signoff REVISION=final SIGNOFF_ARGS=--release`` at commit 011b269,
with the project's own checks after it. A release of over 10,000 cells
leaves out the kit's extra DRC rules; runs 6 and 7a ran them on the same
GDS files and found nothing.

Base
----

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1127 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       13 of 13 items passed, 1615 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS luquillo_fbc-base: 31 passed; not applicable: frozen, rebuilt, levels

Final revision
--------------

RELEASE_FINAL_TEXT
