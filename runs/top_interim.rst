===========
top-interim
===========

``helmond_oce`` at commit c380082 was placed on the views of lane-53 written at ``3_place``, in an outline of 122.85 x 172.8 um.
Its worst setup path at SS went into lane 0.

.. code-block:: text

   Startpoint: node_valid[0] (input port clocked by core_clk)
   Endpoint: g_lane[0].u_lane (rising edge-triggered flip-flop clocked by core_clk)
             1141.5 ^ g_lane[0].u_lane/array_clk (oce_lane)
      -384.7  756.8   macro clock tree delay
      -376.9  379.9   library setup time
              -162.1   slack (VIOLATED)

   detailedplace__timing__setup__tns -323.803
   detailedplace__timing__hold__ws -324.46

The path is a fault of the views, not of the design.
Two errors add up in it:

* The lane constraints define one clock, ``core_clk``, on both clock pins.
  The timing model then cannot tell which pin clocks the register behind a port, and gives every port a setup and hold arc to both pins.
  ``node_valid`` was checked against ``array_clk``, although only registers on the ``core_clk`` pin capture it.
* Before the tree is built the lane is timed with ideal clocks, and the model's setup arcs carry no insertion delay.
  The model still took its clock tree paths from the bare clock nets (``min_clock_tree_path`` 384.7 ps, ``max_clock_tree_path`` 4608.9 ps), and a top with ideal clocks subtracts them from every check into the lane.

The views are now written by ``flow/scripts/lane_views.tcl`` from ``constraints/oce_lane/views.sdc``, which gives each pin a clock of its own with the same period.
Before the tree is built the script sets the clock tree paths to zero.
Neither the lane's own constraints nor any budget or period changed.
The same lane placement with the two fixes gave ``node_valid`` its setup arc against ``core_clk`` alone (376.9 ps), and the path has +226.7 ps in top-strip-0 and +244.9 ps in top-strip.

Not checked: the views after the lane's clock tree, where the model's tree paths are real and must match flat timing.
