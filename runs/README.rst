Runs
====

Each row is a run that reached the stage named, from a clean build folder unless noted. Timing figures
before the sign-off row are the flow's own (slow corner for setup, slow and fast corners for hold, 5%
derates, 10% on the macros, 30 ps and 8 ps uncertainty); the sign-off rows are the sign-off command's.
Figures that rest on the macros' typical-only timing views are estimates. The overflow column counts
global-routing gcell edges over the router's adjusted capacity; in every routed run all of them still had
free tracks and detailed routing left no violation.

@@TABLE@@

Records
-------

* `First synthesis: the tracker's issue path <01-synthesis-issue-path.rst>`_
* `First layout to GDS: hold repair after global routing <02-first-layout.rst>`_
* `First whole sign-off run <03-first-signoff.rst>`_
* `Sign-off of the frozen RTL <04-signoff.rst>`_
