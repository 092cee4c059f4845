Hold correlation between the flow and sign-off
==============================================

Sign-off (run signoff-5) read +2.5 ps of hold slack at FF on the layout of
commit f881cdd, where the flow's final report gave +5.4 ps. The worst endpoint was
the same in both, ``g_bank[1].u_bank.word_skid_data[184]`` from
``trv_b1_word_wdata[184]``. Setup at SS differed too: +64.3 ps at sign-off against
+51.2 ps in the flow. The B0 ECO repairs hold from the flow's timing, so the two
had to agree first.

Both timers were run on the same layout (``6_final.def`` of flow6, byte-equal to
the one sign-off judged), and the per-endpoint slacks of the 100 worst endpoints
were compared with sign-off's. Each suspect was changed alone:

.. list-table::
   :header-rows: 1

   * - Session
     - Parasitics
     - Hold at FF, 100 worst ends
     - Setup at SS, 100 worst ends
   * - flow's final report (router's timer, both corners, one read_spef)
     - router's extraction
     - +5.4 ps worst
     - +51.2 ps worst
   * - router's timer, FF alone
     - router's extraction
     - -2.0 to +2.3 ps off
     - not run
   * - router's timer, FF alone, cut resistances set
     - router's extraction
     - -2.0 to +2.3 ps off (no change)
     - not run
   * - router's timer, one corner alone
     - sign-off's SPEF
     - register ends within 0.08 ps, port ends -1.5 to 0 ps off
     - port ends up to -42.6 ps off
   * - OpenROAD 26Q2, one corner alone (``flow/timing.tcl``)
     - OpenROAD's extraction (``flow/extract.tcl``)
     - within 0.01 ps
     - within 0.01 ps

Three causes were found. The router's extraction gives a median 12.7% more
capacitance per net than OpenROAD's (resistance 1.6% less), and setting the cut
resistances did not move it. The SPEF that ``flow/extract.tcl`` writes equals
sign-off's line for line but for its date. Second, port delays are referenced to
the register nearest the clock's mean arrival (``at_mean_arrival``), and the
router's timer picks another one: ``u_restore.context_record[2][185]`` at FF
where sign-off takes ``g_bank[1].u_bank.ring_spill[41][3]``, 1.1 ps apart, and
``u_serializer.entry_line[0][446]`` at SS where sign-off takes
``g_bank[0].u_bank.word_head_data[50]``. The means agree (394.52 against
394.60 ps at SS), but the router's timer places an output's required time on the
reference register's early arrival, so output ports such as ``mem_rsp_ready``
read 37.9 ps worse at SS. Third, with both corners loaded in one session the
reference is chosen across the corners, which moved the port ends at FF by about
4 ps more in the B0 ECO's session.

The fix takes the final figures out of the router. ``make final-timing`` extracts
the routed DEF in OpenROAD and times each mode at each corner in a session of
its own. Its figures on the same layout:

.. code-block:: text

   timing: func ss setup slack 64.3 ps, hold slack 10.6 ps
   timing: func ff setup slack 242.4 ps, hold slack 2.5 ps
   timing: shift ss setup slack 4468.4 ps, hold slack 39.0 ps
   timing: shift ff setup slack 4661.4 ps, hold slack 13.2 ps

and the 100 worst endpoints of hold and setup at FF and SS equal sign-off's
(``func`` mode) within 0.01 ps. The B0 ECO reads its hold and setup slack from
these lists, and uses the router's timer only for the transition repair, which
does not depend on the port reference. No residue is left in the final figures.
The comparison was made by hand from the sign-off run's endpoint lists and is not
a committed check. The shift mode was not compared endpoint by endpoint.
