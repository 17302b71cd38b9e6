.. =============================================================================
.. runs.rst    Table of flow and sign-off runs
.. =============================================================================

=====================
Runs of the Engine
=====================

Every run that decided something is listed below, in order. Slack is the
worst setup slack at SS with ideal clocks and placement parasitics unless the
stage says otherwise. Overflow and DRC are blank until routing. Area is the
standard-cell area without SRAMs, taps and fill. The RTL named reset is the
frozen RTL with the port registers cleared at the first edge of a reset
(Run Record: Reset Entry at the Ports).

============  ========  =========  ================  =======  =======  ========  ====  ======  =========  ==================
Run           Level     RTL        Stage             WNS, ps  TNS, ps  Hold, ps  Ovfl  DRC     Area, um2  Record
============  ========  =========  ================  =======  =======  ========  ====  ======  =========  ==================
bank-place-1  pge_bank  16 MACs    placement         +27.6    0                                6,625      bank_outline.rst
bank-place-2  pge_bank  16 MACs    placement         +13.6    0                                6,628      bank_outline.rst
bank-place-3  pge_bank  8 MACs     placement         +15.4    0                                5,939      bank_outline.rst
top-place-1   pge_top   first      placement         +8.2     0                                           top_query_port.rst
top-place-2   pge_top   first      placement         -43.0    -108                                        top_query_port.rst
top-place-3   pge_top   first      placement         -112.9   -550                             5,209      top_query_port.rst
bank-route-1  pge_bank  8 MACs     GDS, extracted    +33.8    0        +0.8      0     0       6,654      bank_signoff.rst
bank-route-2  pge_bank  8 MACs     GDS, sign-off     +39.2    0        +0.9      0     0       6,711      bank_signoff.rst
top-route-1   pge_top   pin ports  global route      -84.2    -262     -6.3                               README status
top-full-1    pge_top   pin ports  GDS, sign-off     -28.5    -51      -17.9     0     2                  top_signoff.rst
bank-eco-1    pge_bank  8 MACs     ECO, crashed      +39.2    0        +0.9            1.3M               bank_signoff.rst
bank-route-3  pge_bank  8 MACs     GDS, sign-off     +37.3    0        +13.6     0     0       7,206      bank_signoff.rst
top-route-2   pge_top   freeze     GDS, extracted    -54.8    -253     -32.6     0     2                  top_signoff.rst
top-eco-try   pge_top   freeze     ECO, extracted    +1.9     0        -16.2     0     2                  top_signoff.rst
flat-1        both      freeze     flat, extracted   -138.0   -11045   -29.5                              flat_timing.rst
eco-try-2     pge_top   freeze     ECO, kept guides                                     2                  top_signoff.rst
flat-2        both      freeze     flat, func SS     -221.0   -1124                                       partition_views.rst
top-route-3   pge_top   freeze     GDS, extracted    -0.5     -0.5     +10.9     0     0                  top_signoff.rst
bank-route-4  pge_bank  freeze     GDS, sign-off     +37.3    0        +13.6     0     0       7,206      bank_signoff.rst
top-route-4   pge_top   freeze     CTS, ended                                                             top_signoff.rst
top-route-5   pge_top   freeze     Final, extracted  -14.1    -16.0    +2.8      0     0                  top_signoff.rst
top-route-5   pge_top   freeze     sign-off, part    -15.2    -18.2    +2.8      0     44,615             top_signoff.rst
flat-4        both      freeze     flat, extracted   -44.6    -152     -8.2                               flat_timing.rst
top-route-6   pge_top   freeze     Final, extracted  +0.3     0        +9.5      0     0                  top_signoff.rst
flat-5        both      freeze     flat, extracted   -3.0     -3       +3.4                               flat_timing.rst
top-route-6   pge_top   freeze     sign-off, part    -0.3     -0.3     met                                top_signoff.rst
top-route-7   pge_top   freeze     Final, extracted  +9.8     0        -3.1      0     0                  top_signoff.rst
top-route-8   pge_top   freeze     Final, extracted  +9.8     0        +3.2      0     0                  top_signoff.rst
flat-6        both      freeze     flat, 2 opens     +9.8     0        +1.6                               flat_timing.rst
top-route-9   pge_top   freeze     Final, extracted  +5.8     0        +9.5      0     0                  top_signoff.rst
flat-7        both      freeze     flat, extracted   +5.8     0        +3.4                               flat_timing.rst
top-route-9   pge_top   freeze     GDS, sign-off     +5.8     0        +9.5      0     0                  top_signoff.rst
tree-control  pge_top   freeze     CTS, repaired     +20.6    0        -15.3                              top_closure.rst
tree-trunk    pge_top   freeze     CTS, repaired     +18.6    0        -11.0                              top_closure.rst
tree-control  pge_top   freeze     GRT, GRT-0229                                                          top_closure.rst
tree-trunk    pge_top   freeze     GRT, GRT-0229                                                          top_closure.rst
tree-trunk    pge_top   freeze     global route      -53.1    -2144    +9.5      0                        top_closure.rst
tree-control  pge_top   freeze     global route      -40.5    -3599    +9.2      0                        top_closure.rst
rebuild-1     pge_bank  freeze     GDS, sign-off     +37.3    0        +13.6     0     0       7,206      rebuild.rst
rebuild-1     pge_top   freeze     CTS, repaired     +3.1     0        -12.3                              rebuild.rst
rebuild-1     pge_top   freeze     GRT, GRT-0116                                 10k                      rebuild.rst
rebuild-2     pge_bank  freeze     GDS, sign-off     +37.3    0        +13.6     0     0       7,206      rebuild.rst
rebuild-2     pge_top   freeze     CTS, repaired     +10.9    0        -5.3                               rebuild.rst
rebuild-2     pge_top   freeze     GRT, unrepaired   -23.5             -16.6     0                        rebuild.rst
rebuild-3     pge_bank  freeze     GDS, sign-off     +37.3    0        +13.6     0     0       7,206      rebuild.rst
rebuild-3     pge_top   freeze     GRT, repaired     +7.7     0        +7.8      0                        rebuild.rst
rebuild-3     pge_top   freeze     DR, extracted     +5.8     0        -13.4     0     0                  rebuild.rst
rebuild-3     pge_top   freeze     ECO, extracted    +7.2     0        +4.5      0     0                  rebuild.rst
rebuild-3     pge_top   freeze     GDS, flow         +6.3     0        +5.6      0     0                  rebuild.rst
rebuild-3     pge_top   freeze     GDS, sign-off     -13.3    -81.7    +5.6      0     0       6,637      rebuild.rst
rebuild-4     pge_top   freeze     patch, extracted  -17.2             +5.9      0     0                  rebuild.rst
rebuild-4     pge_top   freeze     GDS, flow         +15.1    0        +5.9      0     0                  rebuild.rst
flat-8        both      freeze     flat, extracted   +16.9    0        +5.9                               flat_timing.rst
rebuild-5     pge_bank  freeze     GDS, sign-off     +37.3    0        +13.6     0     0       7,206      rebuild.rst
rebuild-5     pge_top   freeze     GDS, sign-off     +16.9    0        +5.9      0     0       6,637      rebuild.rst
release-1     pge_bank  freeze     GDS, release      +37.3    0        +13.6     0     0       7,206      rebuild.rst
release-1     pge_top   freeze     GDS, release      +16.9    0        +5.9      0     0       6,637      rebuild.rst
hold-ref      pge_bank  freeze     global route      +15.0    0        +25.0     0             7,206      scan_hold.rst
hold-1        pge_bank  freeze     global route      +11.6    0        +9.3      0             6,495      scan_hold.rst
hold-hb       pge_bank  freeze     global route      +9.8     0        +8.2      1             6,448      scan_hold.rst
hold-2        pge_bank  freeze     global route      +13.7    0        +8.2      0             6,483      scan_hold.rst
hold-2        pge_bank  freeze     GDS, extracted    +42.1    0        +1.6      0     0       6,483      scan_hold.rst
hold-2        pge_bank  freeze     sign-off, fail    +42.1    0        +1.6      0     0       6,483      scan_hold.rst
hold-3        pge_bank  freeze     global route      +13.8    0        +13.7     0             6,548      scan_hold.rst
hold-3        pge_bank  freeze     GDS, extracted    +38.5    0        +13.3     0     0       6,548      scan_hold.rst
topj          pge_top   freeze     CTS               +5.8              -9.8                               scan_hold.rst
topj          pge_top   freeze     global route      -27.6    -2,462   +10.0     0             5,813      scan_hold.rst
topj          pge_top   freeze     route, extracted  +19.9             -3.2      0     0                  scan_hold.rst
topj          pge_top   freeze     ECO, repaired     +19.9    0        +13.7           0       5,864      scan_hold.rst
top-1         pge_top   freeze     CTS               +20.6             -1.1                               scan_hold.rst
top-1         pge_top   freeze     global route      +6.2     0        +9.6      0             5,831      scan_hold.rst
bank-11       pge_bank  freeze     global route      +11.2    0        +8.0      0             6,548      scan_hold.rst
bank-11       pge_bank  freeze     GDS, sign-off     +28.9    0        +7.7      0     0       6,548      scan_hold.rst
top-2         pge_top   reset      CTS               -89.3             -5.5                               reset_entry.rst
top-3         pge_top   reset      CTS               -251.4            -2.0                               reset_entry.rst
top-3         pge_top   reset      global route      -339.9   -1,085   +10.1                                  reset_entry.rst
top-4         pge_top   reset      CTS               -34.9             -1.8                               reset_entry.rst
top-4         pge_top   reset      global route      -22.2    -265     +9.4      0                        reset_entry.rst
top-4         pge_top   reset      route, extracted  +16.2    0        -10.7     0     0                  reset_entry.rst
top-4         pge_top   reset      ECO, repaired     +4.0     0        +13.9                              reset_entry.rst
bank-11       pge_bank  freeze     sign-off, record  +28.9    0        +7.7      0     0       6,548      scan_hold.rst
top-4         pge_top   reset      GDS, flow         +15.2    0        +7.7      0     0                  reset_entry.rst
flat-9        both      reset      flat, extracted   +15.4    0        +7.0                               flat_timing.rst
top-4         pge_top   reset      sign-off, fail    +15.6    0        +7.7      0     0       5,925      reset_entry.rst
bank-12       pge_bank  freeze     GDS, sign-off     +28.9    0        +7.7      0     0       6,548      reset_entry.rst
top-5         pge_top   reset      CTS               -34.9             -1.8                               reset_entry.rst
top-5         pge_top   reset      global route      -22.2    -265     +9.4      0                        reset_entry.rst
top-5         pge_top   reset      ECO, repaired     +4.0     0        +13.9                              reset_entry.rst
top-5         pge_top   reset      patch, extracted  -19.4             +6.9      0     0                  reset_entry.rst
top-5         pge_top   reset      GDS, flow         +11.4    0        +8.6      0     0                  reset_entry.rst
top-6         pge_top   reset      patch, extracted  -16.7             +5.4      0     0                  reset_entry.rst
top-6         pge_top   reset      GDS, flow         +13.9    0        +7.6      0     0                  reset_entry.rst
flat-10       both      reset      flat, extracted   +15.1    0        +7.0                               reset_entry.rst
top-6         pge_top   reset      sign-off, halted  +15.1    0        +8.2      0                        reset_entry.rst
top-6         pge_top   reset      sign-off, record  +15.1    0        +8.2      0     0       5,926      reset_entry.rst
bank-13       pge_bank  freeze     GDS, extracted    +28.9    0        +7.7      0     0       6,548      reset_entry.rst
top-7         pge_top   reset      CTS               -34.9             -1.8                               reset_entry.rst
top-7         pge_top   reset      global route      -22.2    -265     +9.4      0                        reset_entry.rst
top-7         pge_top   reset      ECO, repaired     +4.0     0        +13.9                              reset_entry.rst
top-7         pge_top   reset      patch, extracted  -16.7             +5.4      0     0                  reset_entry.rst
top-7         pge_top   reset      GDS, flow         +13.9    0        +7.6      0     0                  reset_entry.rst
flat-11       both      reset      flat, extracted   +15.1    0        +7.0                               reset_entry.rst
release-1.1   pge_bank  freeze     GDS, release      +28.9    0        +7.7      0     0       6,548      reset_entry.rst
release-1.1   pge_top   reset      GDS, release      +15.1    0        +8.2      0     0       5,926      reset_entry.rst
============  ========  =========  ================  =======  =======  ========  ====  ======  =========  ==================

The testbench's mutant runs are recorded in mutants.rst. Hold is the worst
hold slack at FF. The whole sign-off runs of rebuild-5 gave SIGNOFF PASS at
both levels, and their figures are in signoff.csv beside this file, written
by ``signoff run --record``. release-1, the release run of release 1.0, gave
SIGNOFF PASS at both levels with the same figures.
