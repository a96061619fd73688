Runs
====

Each run is made with ``make place FLOW_VARIANT=NAME`` and its figures with ``make report-place`` and
``make route-estimate``. Timing is read at the slow corner with ideal clocks, the committed
constraints of the flow and placement parasitics. The table is also kept as ``runs.csv``.

=========== ============================ ======== ======== ========= ======== ===== ========== ======
Run         Stage reached                WNS (ns) TNS (ns) Hold (ns) Overflow DRC   Cells um2  Util %
=========== ============================ ======== ======== ========= ======== ===== ========== ======
base_place  placement, global route est. 0.023    0.0      -0.526    0        --    870,462    48.9
=========== ============================ ======== ======== ========= ======== ===== ========== ======

The hold figure is before the clock tree and hold repair, and DRC was not run. Records:

- ``base_place.rst``: first synthesis and placement of the full RTL.
