Runs
====

Each row is one run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 25 ps of setup uncertainty and 5% derates; before the
clock tree it uses ideal clocks. A record of the cause and the fix follows for
each run in its own file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Instances
     - Cell area (um2)
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Record
   * - s1-lanes8
     - 6417350 + first RTL
     - synthesis
     - 227,943
     - 40,203
     - -636
     - -1,183
     - 
     - 
     - 
     - s1_first_synthesis.rst
   * - s1-lanes2
     - 6417350 + first RTL
     - synthesis
     - 213,071
     - 37,963
     - -770
     - 
     - 
     - 
     - 
     - s1_first_synthesis.rst
