Timing after routing on sign-off's parasitics
=============================================

Up to release 1.1 the layout flow timed its routed levels on the router's
own extraction, with the platform's rules, one set of parasitics for both
corners. Sign-off read the same layouts slower: the top's post-route setup
repair aimed at 1.0 ns to leave about 0.3 ns at sign-off, and the cause of
the gap was not found. On the top built at 7dbdd36 the flow's final stage
read +0.629 ns of setup at the slow corner and sign-off +0.115 ns.

Cause
-----

The worst sign-off path of that top runs from ``u_merge.g_lane[6].out_q[3]``
to ``g_queue[2].u_queue.q_q[3]`` through a chain of seven ``sg13g2_inv_1`` and
``sg13g2_buf_1`` cells that timing repair had strung across the top, each
driving 20 to 128 fF with transitions of up to 0.82 ns. The same path timed
in one session on both sets of parasitics:

.. list-table::
   :header-rows: 1

   * - stage
     - net load, router's extraction
     - net load, sign-off's parasitics (slow)
   * - ``out_q[3]`` register output
     - 127.0 fF
     - 145.9 fF
   * - ``rebuffer10027``
     - 90.2 fF
     - 100.2 fF
   * - ``rebuffer3921``
     - 105.1 fF
     - 120.5 fF
   * - ``rebuffer11154``
     - 113.3 fF
     - 128.1 fF
   * - data arrival
     - 7.514 ns
     - 8.191 ns

Sign-off extracts in OpenROAD with the kit's rules
(``IHP_rcx_patterns.rules``, the same file as the platform's), after
setting each cut layer's resistance, and times the slow corner with the
capacitance times 1.12 and the fast corner times 0.88; its corners check
says so in a note, and its parasitics folder keeps the script and the
SPEF's capacitance unit. The router's extraction differs from that in
both parts: it has no corner factor, and its own engine read these nets
about 3% lighter than OpenROAD's nominal result, and a net of the
partition's early SRAM clock branch 18% heavier (0.098 pF against
0.083 pF). The gap therefore changes sign from net to net, and a path of
weak cells with slow edges magnifies it.

A first fix that kept the router's extraction and scaled its capacitance by
sign-off's factors read the partition 0.1 ns worse than sign-off (+0.130
against +0.227 ns on one layout) and was dropped.

Fix
---

The route stage, after its first detailed route, and the final stage now
write the layout as DEF, extract it in OpenROAD as sign-off does
(``flow/extract_openroad.tcl``), and read the result back once for each
corner with the capacitance unit that sign-off gives it
(``flow/extraction.tcl``). The post-route repairs work on these
parasitics. The top's post-route setup margin came down from 1.0 to 0.3 ns,
since it no longer has to cover the gap.

Result
------

On the partition built at fe4c677 the final stage read setup +0.353 ns and
hold +0.094 ns, and sign-off's slack check on the same layout (``signoff run
--only parasitics,slack,electrical``) read +0.354 ns and +0.094 ns. The
top's figures at sign-off are in run record "Sign-off of release 1.2".
