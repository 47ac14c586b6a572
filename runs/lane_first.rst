==========
lane-first
==========

The first placement of ``oce_lane`` (RTL before commit c380082, lane outline 149.58 x 66.15 um, 50%) missed setup at SS by 295.5 ps.
Every register-to-register path met timing, and the worst of them had 46.6 ps to spare.
The misses were on port paths.

.. code-block:: text

   Design area 4943 um^2 50% utilization.
   tns max -66664.7
   wns max -295.5
   wns min -7.2

The worst path ran from ``core_rst_n`` to ``code_valid``.
That RTL gated ``code_valid`` with the raw reset inside the lane (``assign code_valid = packer_valid & core_rst_n``), so a path from the reset pin at the middle of the south edge to the east edge had to fit between 300 ps of input delay and 530 ps of output delay.
That leaves 1176.5 - 35 - 300 - 530 = 311.5 ps for two port buffers, the gate and about 75 um of wire across the lane.

The gate was moved to the top, where ``core_rst_n`` forces ``code_valid`` low beside the output port, and the lane drives ``code_valid`` straight from its packer (commit c380082).

.. list-table::
   :header-rows: 1

   * - figure
     - lane-first
     - lane-53
   * - setup WNS at SS
     - -295.5 ps
     - +47.1 ps
   * - setup TNS at SS
     - -66,664.7 ps
     - 0
   * - worst path
     - ``core_rst_n`` to ``code_valid``
     - ``u_coder/range_shift[1]`` to ``u_coder/ev_count[0]``

Not checked: hold (clocks ideal), routing, and the full path list of this run, which was not kept.
