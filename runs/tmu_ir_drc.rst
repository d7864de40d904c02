Sensor ground and bank pin vias
###############################

The first sign-off of the top failed on two faults of the layout. The static
drop on ``VSS`` at the sensor was over the 2% given to the top grid, and the
deck found 80 markers of the M4 end spacing rule, which no stock block breaks.

.. code-block:: text

   fail drop/VSS: 3.133 % (at most 2), 21.9 mV at u_sensor (144.78, 216.2)
   fail rule/M4.S.2: 80 of 'Min. horizontal spacing between M4 : 40nm' at (266.83, 241.97) in tmu

Sensor ground
=============

The sensor's ground reached the core grid only through three M6 bridges,
which end on the core's M5 straps 6 um beside the keep-out. Those straps are
0.12 um wide and carry the sensor's current a long way before it meets the
M7 to M9 mesh, so the whole drop sat between the sensor's ``VSS`` pins and
the core grid. ``VDD`` and ``VDDS`` passed with 1.13% and 0.29%.

The core's ``VSS`` M8 strap at y 212 um runs into the lower half of the
keep-out, where the core grid had been cut back. The sensor supply now closes
that strap across the keep-out and adds vias onto the core's ``VSS`` M7 and
M9 straps beside it. Ten ``VSS`` M7 straps over the lower half of the sensor
join the M8 strap to the three bridges. ``VDDS`` is unchanged, and the
floorplan stage stops if the new M8 strap meets a ``VDD`` or ``VDDS`` strap.
No signal may cross the keep-out, and the new shapes belong to the sensor's
own ground.

.. code-block:: text

   sensor: VSS joined to the core's M8 at y 212.0, 10 M7 straps, 120 vias onto the core mesh

Bank pin vias
=============

Every marker lies at the pin edge of a mirrored bank in the west column of an
engine, 16.68 um from the engine's west edge, so all four engines carry it
and the sampled windows of the deck found it in each. On rows where a signal
pin of the bank is in line with its ``VDD`` pin, one of the engine's M5
``VDD`` straps crosses the pin edge, and its via onto the bank's ``VDD`` pin
ends at x 16.679 um. The signal wire starts on the pin at 16.704 um, 25 nm
away on the same track. The bank is an empty cell in the GDS, so only the
via's M4 and the wire are seen. The east column has no strap near its pin
edge and is clean.

The engine grid now drops every bank via that comes within 50 nm of the
bank's signal pins, which took 109 vias from each mirrored bank. The other
straps still reach every ``VDD`` and ``VSS`` pin of the banks.

.. code-block:: text

   engine grid: 218 bank vias dropped beside the pin edges

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Drop on ``VSS``
     - 3.13% (21.9 mV)
     - 1.41% (9.9 mV)
   * - Drop on ``VDD``
     - 1.13% (7.9 mV)
     - 0.62% (4.3 mV)
   * - Drop on ``VDDS``
     - 0.29% (2.0 mV)
     - 0.29% (2.0 mV)
   * - M4.S.2 markers
     - 80
     - not rerun
   * - Engine setup WNS at SS
     - +60.6 ps (sign-off)
     - +75.4 ps
   * - Top setup WNS at SS
     - +96.6 ps (sign-off)
     - +110.2 ps
   * - Top hold WNS at FF
     - +11.6 ps (sign-off)
     - +10.2 ps
   * - Cells of the top
     - 6,596.4 um2
     - 6,711.0 um2

The figures after the fix are those of the layout's own extracted timing.
``make layout`` and ``make layout-check`` pass, with no overflow, no router
violation and no antenna violation on either level. The drop was checked
again with ``signoff run signoff/tmu.toml --only ir``, fed at the bumps as
before, and passes on all three nets.

.. code-block:: text

   pass drop/VSS: 1.4143 % (at most 2), 9.9 mV at u_sensor (144.78, 216.2)
   pass drop/VDD: 0.62 % (at most 2), 4.34 mV at clkbuf_5_30__f_clkroot_clk_net (131.868, 306.99)
   pass drop/VDDS: 0.28614 % (at most 2), 2 mV at u_sensor (142.764, 216.2)

The deck was not run again after the fix. The new engine GDS has no M4
shape left between the mirrored banks' ``VDD`` pin ends and their signal
pins, but M4.S.2 stays unconfirmed until the next run of the deck on the top.
