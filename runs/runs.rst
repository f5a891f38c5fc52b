Runs
====

Each row is one run of the flow, of synthesis alone or of the timers
alone. Slacks are at SS with 5% OCV and 27 ps setup uncertainty. A dash
means the stage did not reach that measure. Area is the placed
standard-cell and macro area, or the synthesized area for a synthesis run.
Overflow is that of the final global-route congestion report.

============= ======= ============ ========= ======== ======== ======== ===== ========== ============================
Run           Commit  Stage        WNS (ps)  TNS (ps) Hold     Overflow DRC   Area (um²) Record
============= ======= ============ ========= ======== ======== ======== ===== ========== ============================
synth-01      5be92c4 synthesis    --        --       --       --       --    9,328      ``synth-01-lanes.rst``
synth-02      5be92c4 synthesis    --        --       --       --       --    10,154     ``synth-01-lanes.rst``
place-01      5be92c4 placement    +35.7     0        --       --       --    10,238     ``place-01.rst``
route-01      9d874e0 route, ECO   +46.9     0        +10.8    0        0     10,510     ``route-01.rst``
signoff-01    8316a24 sign-off     +43.0     0        +13.4    0        1     10,534     ``signoff-01.rst``
eco-01        9bc5742 ECO          +36.9     0        +13.4    0        1     10,516     ``eco-01.rst``
ndr-01        1b70e13 route, ECO   +33.5     0        +10.4    0        0     10,495     ``ndr-01.rst``
views-01      8bbb69a views        +36.9     0        +13.4    --       --    10,516     ``views-01.rst``
drc-01        74d7229 route, ECO   +43.3     0        +10.5    0        0     --         ``drc-01.rst``
release-1.0   69b9c0a sign-off     +43.8     0        +10.2    0        0     10,520     ``release-1.0.rst``
eco1          b8e92ab 1.1 ECO      +43.8     0        +11.6    0        0     10,551     ``eco1.rst``
release-1.1   dddf1e2 sign-off     +43.8     0        +11.6    0        0     10,551     ``release-1.1.rst``
eco2          51c33cd 1.2 ECO      +43.8     0        +11.6    0        0     10,655     ``eco2.rst``
release-1.2   4e87f92 sign-off     +43.8     0        +11.6    0        0     10,655     ``release-1.2.rst``
eco3          42d4898 1.3 ECO      +43.8     0        +11.6    0        0     10,655     ``eco3.rst``
release-1.3   9034849 sign-off     +43.8     0        +11.6    0        0     10,655     ``release-1.3.rst``
compact-01    --      global route +35.0     0        +12.2    0        --    10,289     ``compact-01.rst``
compact-02    8f44ff3 sign-off     +47.4     0        +10.8    0        0     10,523     ``compact-02.rst``
release-2.0   7264224 sign-off     +47.4     0        +10.8    0        0     10,523     ``release-2.0.rst``
fast-01       73935f6 sign-off     +52.6     0        +10.8    0        0     10,811     ``fast-01.rst``
fast-02       d3fc0f3 sign-off     +38.0     0        +10.1    0        0     10,822     ``fast-02.rst``
fast-03       935e2b5 sign-off     +33.5     0        +11.1    0        0     10,809     ``fast-03.rst``
release-3.0   f14524e sign-off     +33.5     0        +11.1    0        0     10,809     ``release-3.0.rst``
census-01     7476e75 timer census --        --       --       --       --    --         ``timer-census.rst``
corner-01     390eaf0 sign-off     +43.8     0        +10.2    0        0     10,520     ``corner-01.rst``
corner-02     b9863b6 sign-off     +43.8     0        +11.6    0        0     10,655     ``corner-01.rst``
fast-04       9af9279 sign-off     +33.5     0        +11.1    0        0     10,809     ``release-3.0.1.rst``
fast-05       2d7af04 sign-off     +33.5     0        +11.1    0        0     10,809     ``release-3.0.1.rst``
synth-03      34347d3 synthesis    --        --       --       --       --    10,185     ``lanes2-01.rst``
lanes2-01     34347d3 sign-off     +39.0     0        +9.3     6        0     11,450     ``lanes2-01.rst``
lanes2-02     743c05e sign-off     +38.8     0        +11.6    1        0     11,452     ``lanes2-02.rst``
release-4.0   cf48dda sign-off     +38.8     0        +11.6    1        0     11,452     ``release-4.0.rst``
release-3.0.1 436d06c sign-off     +33.5     0        +11.1    0        0     10,809     ``release-3.0.1.rst``
mend-01       f470871 sign-off 1.4 +41.3     0        +9.9     2        0     10,518     ``mend-01.rst``
mend-01       f470871 sign-off 2.1 +40.7     0        +12.4    2        0     10,596     ``mend-01.rst``
mend-01       f470871 sign-off 3.1 +40.5     0        +10.8    4        0     10,728     ``mend-01.rst``
mend-01       f470871 sign-off 4.1 +42.0     0        +11.9    3        0     11,471     ``mend-01.rst``
release-4.1   f939f49 sign-off 4.1 +42.0     0        +11.9    3        0     11,471     ``release-4.1.rst``
============= ======= ============ ========= ======== ======== ======== ===== ========== ============================
