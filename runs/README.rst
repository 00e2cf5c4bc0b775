Runs
====

Each row is a run that reached the stage named, from a clean build folder unless noted. Timing figures
before the sign-off row are the flow's own (slow corner for setup, slow and fast corners for hold, 5%
derates, 10% on the macros, 30 ps and 8 ps uncertainty); the sign-off rows are the sign-off command's.
Figures that rest on the macros' typical-only timing views are estimates. The overflow column counts
global-routing gcell edges over the router's adjusted capacity; in every routed run all of them still had
free tracks and detailed routing left no violation.

========================  ===========  ===============  ==========  =========  ==========  ==================  ==========  ===========
Run                       Commit       Stage reached    WNS         TNS        Hold        Overflow            DRC         Area
========================  ===========  ===============  ==========  =========  ==========  ==================  ==========  ===========
First synthesis           (before      synthesis        -437 ps     -382.6 ns  --          --                  --          34,855 um2
                          a9dc9ae)                      estimate                                                           with macros
First layout              (before      ECO, GDS         +6.0 ps     0          +1.8 ps     --                  0 router    39,827 um2
                          a9dc9ae)
First sign-off            58f8fef      sign-off         +5.4 ps     0          -34.8 ps    9,980 tracks on     0 router,   39,881 um2
                                       (stopped after                          (shift,     9,493 edges         deck pass
                                       slack)                                  sign-off)
Frozen RTL sign-off       831109c      sign-off         +39.5 ps    0          +5.4 ps     5,402 tracks on     0 router,   40,100 um2
                          (RTL                          (sign-off)             (sign-off)  5,196 edges         deck pass
                          26b991e)
Picture-order sign-off    41467cd      sign-off         +21.2 ps    0          +5.0 ps     6,156 tracks on     0 router,   40,116 um2
                          (RTL                          (sign-off)             (sign-off)  5,569 edges         deck pass
                          110cf07)
Late change (ECO)         c4538cd      sign-off         +21.1 ps    0          +5.0 ps     --                  0 router,   40,119 um2
                          (on the      (goals           (sign-off)             (sign-off)                      deck pass
                          layout       misnamed)
                          above)
Hold by scan order        23306da      sign-off         +14.9 ps    0          +6.8 ps     8,360 tracks on     0 router,   39,302 um2
                          (RTL                          (sign-off)             (sign-off)  6,243 edges         deck pass
                          4f2c6d2)                                                         before repair
Release run               df96199      sign-off         +5.1 ps     0          +6.9 ps     as above            0 router    as above
                          (clean       (4 timing        (flow)                 (flow)
                          checkout)    checks timed
                                       out)
Late change, release      2228801      sign-off         +16.1 ps    0          +6.8 ps     --                  0 router,   --
run's build               (build of                     (sign-off)             (sign-off)                      deck pass
                          df96199)
Release 1.0 run           10413ba      sign-off         +14.9 ps    0          +6.8 ps     as above            0 router,   as above
                          (clean       (both builds     (sign-off)             (sign-off)                      deck pass
                          checkout)    PASS; late
                                       hand-off
                                       check failed)
Release 1.0               0c06a18      sign-off         +14.9 ps    0          +6.8 ps     as above            0 router,   as above
                          (clean       (both builds,    (sign-off)             (sign-off)                      deck pass
                          checkout)    own checks and
                                       hand-off pass)
Port mends, first layout  (merged      ECO (setup       -95.9 ps    --         +3.3 ps     --                  10 shorts   --
                          RTL, work    missed, ECO      (flow,                 (flow)                          after ECO
                          tree of      route failed)    extracted)
                          5c01fab)
Port mends                3cae081      sign-off         +22.7 ps    0          +6.1 ps     14,985 tracks on    0 router,   39,688 um2
                          (build of    (frozen build    (sign-off)             (sign-off)  10,015 edges        deck pass
                          main)        OPEN, pending                                       before repair
                                       items only)
Port mends, late change   2ec1a68      sign-off         +22.8 ps    0          +6.1 ps     --                  0 router,   --
                          (layout of   (late build      (sign-off)             (sign-off)                      deck pass
                          3cae081)     OPEN, pending
                                       items only)
Event mends, five         (staged      ECO at best      -70.1 ps    --         +6.0 ps     23,598 tracks on    0 router    --
layouts                   patch on     (setup missed    (flow,                 (flow)      10,159 edges        with P4's
                          2ec1a68)     in all)          after ECO)                         (unchanged flow)    region
Event order, frozen       ed23d5f      sign-off         +35.6 ps    0          +6.1 ps     20,417 tracks on    0 router,   40,201 um2
                          (clean       (frozen build    (sign-off)             (sign-off)  10,037 edges        deck pass
                          clone)       OPEN, pending                                       before repair
                                       items only)
Event order, late change  ed23d5f      sign-off         +35.7 ps    0          +6.1 ps     --                  0 router,   --
                          (clean       (late build      (sign-off)             (sign-off)                      deck pass
                          clone)       OPEN, pending
                                       items only)
Stray order and grant     b1feafa      sign-off         +4.7 ps     0          +7.1 ps     9,368 tracks on     0 router,   40,254 um2
order, frozen             (clean       (frozen build    (sign-off)             (sign-off)  6,623 edges         deck pass
                          clone)       OPEN, pending                                       before repair
                                       items only)
Stray order and grant     b1feafa      sign-off         +5.1 ps     0          +7.1 ps     --                  0 router,   --
order, late change        (clean       (late build      (sign-off)             (sign-off)                      deck pass
                          clone)       OPEN, pending
                                       items only)
Left crossing passes      da10f56      ECO (setup       -49.3 ps    --         +7.2 ps     29,877 tracks on    0 router    --
(staged, reverted)        (clean       missed; sign-    (flow,                 (flow)      23,032 edges
                          clone)       off stopped)     after ECO)                         before repair
Give-way mend, frozen     aba54d9      sign-off         +4.7 ps     0          +6.1 ps     24,876 tracks on    0 router,   40,378 um2
                          (clean       (frozen build    (sign-off)             (sign-off)  19,688 edges        deck pass
                          clone)       OPEN, pending                                       before repair
                                       items only)
Give-way mend, late       aba54d9      sign-off         +4.6 ps     0          +6.1 ps     --                  0 router,   --
change                    (clean       (late build      (sign-off)             (sign-off)                      deck pass
                          clone)       OPEN, pending
                                       items only)
========================  ===========  ===============  ==========  =========  ==========  ==================  ==========  ===========

Records
-------

* `First synthesis: the tracker's issue path <01-synthesis-issue-path.rst>`_
* `First layout to GDS: hold repair after global routing <02-first-layout.rst>`_
* `First whole sign-off run <03-first-signoff.rst>`_
* `Sign-off of the frozen RTL <04-signoff.rst>`_
* `Static drop: M8 and M9 straps every 10 um <05-power-grid.rst>`_
* `Picture order and the second sign-off <06-picture-order.rst>`_
* `Late change as an ECO <07-late-change.rst>`_
* `Hold at its cause: scan order by clock branch <08-hold-and-congestion.rst>`_
* `Release run from a clean checkout <09-release-run.rst>`_
* `Release 1.0 run from a clean checkout <10-release-1.0.rst>`_
* `Release 1.0: one make signoff from a clean checkout <11-release-1.0.rst>`_
* `Five port defects mended, and the new layout <12-port-mends.rst>`_
* `Event and order mends staged, their layouts, and the vertical windows measured <13-staged-mends.rst>`_
* `Event order, the new layout and the throughput trials <14-event-order.rst>`_
* `The engine's grant order, the write registers and the credit flags <15-grant-order.rst>`_
* `Stray event order, the events' bound, and the layout of b1feafa <16-stray-order.rst>`_
* `Movable left crossing passes: the model, the RTL and a layout that misses setup <17-left-crossing.rst>`_
* `Give-way only to a side that can go on, and the layout of aba54d9 <18-give-way.rst>`_
