make signoff from the committed files
=====================================

``make signoff`` rebuilds both levels from synthesis to GDS (the partition,
its ECO and its views, then the top, its finish and its ECO), runs both
sign-off configurations and then the project's own checks. Each step writes
``build/signoff/<step>.log`` and prints PASS or FAIL; the target fails at
the end if any step did.

First run
---------

Started on commit 2d137a2 with ``SIGNOFF_CORES=10`` (the layout steps' thread
count), on an empty build folder: the machine that held every earlier
database had been replaced, so nothing was reused. At that commit the
steps ran one after another; from the next commit on, the partition's
sign-off runs beside the top's layout and the top's sign-off beside the own
checks.

.. code-block:: text

   step                 state
   partition_layout     running at the time of this record
