.. ==========================================================================
.. README.rst  Table of layout runs
.. ==========================================================================

=============
Layout runs
=============

Each run that decided something has a record in this folder. The table
lists every such run with the stage it reached. Slacks are at the slow corner
in ``func``; hold is at the fast corner.

===  ===============  ==========  ========  ========  ========  ==========  =====  =============
Run  Stage reached    Cells       WNS (ns)  TNS (ns)  Hold      Overflow    DRC    Area (um2)
===  ===============  ==========  ========  ========  ========  ==========  =====  =============
01   synthesis        45,548      --        --        --        --          --     825,344
02   detailed place   56,943      +0.594    0         --        0 (trial)   --     1,024,142
===  ===============  ==========  ========  ========  ========  ==========  =====  =============
