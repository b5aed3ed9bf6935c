Placement regions in the south band
===================================

The plan puts the ingress FIFO and configuration root at the west end of the south band, the clock
controller at its centre and the replay FIFO at its east end. We first held these units in
placement regions (run regions_01, RTL of 6ee894e) and timed the placed top at the slow corner.

.. list-table::
   :header-rows: 1

   * - regions held
     - func_a
     - func_b
     - worst path
   * - all four, u_config inside the ingress region, u_replay_engine inside the replay region
     - -886 ps
     - -776 ps
     - u_config to u_buf3
   * - all four, u_config free
     - -513 ps
     - -404 ps
     - u_replay_engine to u_buf2
   * - all four, u_config and u_replay_engine free
     - -222 ps
     - -134 ps
     - ingress FIFO read mux
   * - three, ingress region dropped
     - -979 ps
     - -870 ps
     - decision unit adder spread out

Cause. Each unit in the south band drove the subband rows directly, up to 500 um away, in a single
cycle. Holding them south stretched those nets across the die.

Decision. The regions were removed, and the place_01 run left the units free (the ingress FIFO then
settled near the die centre). The RTL then gained register stages toward the rows (09611c5), which
is what the plan's pipelined sample bus asks for. Holding the south band again is left until the
top's clock tree and routing are in; it has not been rerun.
