Runs
====

Each row is one flow or sign-off run that decided something. Figures are at the slow corner (SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty) in func mode unless the record says otherwise. The record named in the last column gives the tool's lines, the diagnosis and the fix that followed.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
