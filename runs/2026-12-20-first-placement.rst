First placement
===============

The first full-size placement ran the flow (``make place``) on the integrated RTL with two AGUs: 43,031 cells from
synthesis and 15 macros, on a core of 261.7 x 174.4 um at 52.0% starting utilization.

The first try placed with no fanout limit, and the worst setup slack was -48 ps. The repair step had built the
``tl_ready`` enable net and the ``scan_enable`` net as chains of 13 to 50 buffers, because nothing bounded the
fanout of a single driver. The flow's SDC now sets a fanout limit of 16, which the timing repair respects.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
   * - no fanout limit
     - -48
     - not kept
   * - fanout limit 16
     - -8.2
     - -226.7

The remaining misses were a 32-bit counter in the register block (an OR3 ripple of 20 stages) and the
``tl_ready`` tree into the egress header register::

    u_csr.records[0]_reg  ->  u_csr.records[31]_reg     -8.2   (slack VIOLATED)
    tl_ready              ->  tl_hdr[54]_reg             -7.5   (slack VIOLATED)

The counters were then split into halves with a registered wrap flag (``rde_counter``).
