Cerise-RDOQ runs
================

One row a run of the flow. Timing is at the slow corner with ideal clocks before the clock tree, with
scan flops, clock gates, 5% derates and the uncertainties of the specification in. After the tree it
uses estimated parasitics, and extracted ones on the routed layout. The RTL column gives the commit of
the flow for the runs after the RTL froze at c6cfd65. Areas are standard
cells without taps. Each run that decided something has its own record beside this table.

.. table:: Runs

   ================== ================= ========= ============ ============ ============= ============= ======== === ====== ==========
   Run                RTL               Stage     clk WNS (ps) clk TNS (ps) hclk WNS (ps) Hold WNS (ps) Overflow DRC Cells  Area (um2)
   ================== ================= ========= ============ ============ ============= ============= ======== === ====== ==========
   `first_synthesis`_ c6cfd65           synthesis                                                                    60,460 8,220
   `first_placement`_ 8e76044 and edits placement −29.3        −812         +476.0        −7.0          0            60,307 8,960
   `first_placement`_ c6cfd65           placement −39.2        −1,348       +444.4        −6.6          0            60,365 8,964
   `frozen_outline`_  6984c0f           placement −26.9        −1,095       +465.4        −7.2          0            60,377 8,966
   `first_route`_     8e76044 and edits tree      +0.1         0            +424.2        +10.0                      60,307 8,960
   `first_route`_     8e76044 and edits groute    −16.6        −25          +424.2        +10.0         0            60,307 8,960
   `first_signoff`_   263e24b           tree      0.0          0            +406.8        +10.0                      65,473 9,901
   `first_signoff`_   263e24b           groute    −5.5         −11          +403.0        +10.0         0            65,868 9,936
   `first_signoff`_   263e24b           routed    +20.3        0            +397.1        +4.0          0        0   65,868 9,936
   `base_rebuild`_    bf9d23f           groute    −5.5         −11          +403.0        +10.0         0            65,868 9,936
   `base_rebuild`_    bf9d23f           routed    +20.4        0            +395.3        +6.2          0        0   65,868 9,936
   `final_layout`_    final, bf9d23f    synthesis                                                                    64,218
   `final_layout`_    final, bf9d23f    placement −26.2        −1,366       +440.1        −6.9          0            64,574 9,510
   `final_layout`_    final, bf9d23f    tree      0.0          0            +411.7        +10.0                      69,940 10,487
   `final_layout`_    final, bf9d23f    groute    −2.7         −13          +394.6        +9.6          0            70,499 10,534
   `final_layout`_    final, bf9d23f    routed    +9.1         0            +404.7        +6.0          0        0   70,499 10,534
   `release_1_0`_     a0fd382           groute    −5.5         −11          +403.0        +10.0         0            65,868 9,936
   `release_1_0`_     a0fd382           routed    +20.4        0            +395.3        +6.2          0        0   65,868 9,936
   `release_1_0`_     final, a0fd382    groute    −2.7         −13          +394.6        +9.6          0            70,499 10,534
   `release_1_0`_     final, a0fd382    routed    +9.1         0            +404.7        +6.0          0        0   70,499 10,534
   `final_recovery`_  final, 8413cfe    tree      0.0          0            +400.8        +10.0                      69,119 10,166
   `final_recovery`_  final, 8413cfe    groute    −3.8         −24          +364.0        +10.0         0            69,496 10,202
   `final_recovery`_  final, 8413cfe    routed    +15.8        0            +390.0        +6.7          0        0   69,496 10,202
   `release_1_1`_     a9e5a0c           groute    −5.5         −11          +403.0        +10.0         0            65,868 9,936
   `release_1_1`_     a9e5a0c           routed    +20.4        0            +395.3        +6.2          0        0   65,868 9,936
   `release_1_1`_     final, a9e5a0c    groute    −3.8         −24          +364.0        +10.0         0            69,496 10,202
   `release_1_1`_     final, a9e5a0c    routed    +15.8        0            +390.0        +6.7          0        0   69,496 10,202
   `mends_layout`_    0a24c07           placement −34.7        −1,924       +325.3        −5.0          0
   `mends_layout`_    0a24c07           groute    −4.6         −17          +254.9        +10.0         0
   `mends_layout`_    final, 0a24c07    placement −24.4        −607         +295.9        −6.9          0
   `mends_layout`_    final, 0a24c07    groute    −30.1        −203         +198.7        +10.0         0
   `mends_layout`_    0a24c07           routed    +15.8        0            +282.7        −6.9          0        0
   `mends_layout`_    final, 0a24c07    routed    +12.8        0            +245.0        −3.1          0        0
   `mends_signoff`_   a0749a2           ECO       +15.8        0            +282.7        +4.9                   0   65,695 9,924
   `mends_signoff`_   final, a0749a2    ECO       +12.8        0            +245.0        +5.2                   0   69,371 10,209
   `ready_signoff`_   bf08a86           placement −28.7        −803         +324.0        −7.1          0
   `ready_signoff`_   bf08a86           groute    −4.1         −17          +252.3        +9.6          0
   `ready_signoff`_   final, bf08a86    placement −30.2        −486         +299.3        −7.1          0
   `ready_signoff`_   final, bf08a86    groute    −3.7         −30          +218.0        +10.0         0
   `ready_signoff`_   bf08a86           routed    +16.5        0            +279.7        −1.2          0        0
   `ready_signoff`_   final, bf08a86    routed    +18.9        0            +244.3        +0.6          0        0
   `ready_signoff`_   6041d7b           ECO       +16.5        0            +271.7        +5.4                   0   65,657 9,917
   `ready_signoff`_   final, 6041d7b    ECO       +18.9        0            +247.8        +1.2                   0   69,329 10,201
   `bench_signoff`_   2eb977d           placement −28.7        −803         +324.0        −7.1          0
   `bench_signoff`_   2eb977d           groute    −4.1         −17          +252.3        +9.6          0
   `bench_signoff`_   final, 2eb977d    placement −30.2        −486         +299.3        −7.1          0
   `bench_signoff`_   final, 2eb977d    groute    −3.7         −30          +218.0        +10.0         0
   `bench_signoff`_   2eb977d           ECO       +16.5        0            +271.7        +5.4                   0   65,657 9,917
   `bench_signoff`_   final, 2eb977d    ECO       +18.9        0            +247.8        +1.2                   0   69,329 10,201
   ================== ================= ========= ============ ============ ============= ============= ======== === ====== ==========

.. _first_synthesis: first_synthesis.rst
.. _first_placement: first_placement.rst
.. _frozen_outline: frozen_outline.rst
.. _first_route: first_route.rst
.. _first_signoff: first_signoff.rst
.. _base_rebuild: base_rebuild.rst
.. _final_layout: final_layout.rst
.. _release_1_0: release_1_0.rst
.. _final_recovery: final_recovery.rst
.. _release_1_1: release_1_1.rst
.. _mends_layout: mends_layout.rst
.. _mends_signoff: mends_signoff.rst
.. _ready_signoff: ready_signoff.rst
.. _bench_signoff: bench_signoff.rst
