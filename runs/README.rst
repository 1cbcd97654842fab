Runs
====

Each row is one run of the flow on the full-size design. WNS and TNS are setup figures at the slow corner
(ss_100C_1v60) with 5% OCV and 0.35 ns uncertainty, from the func SDC with placement parasitics, with ideal clocks
before the clock tree and propagated ones after it. Rows of routed runs give sign-off's figures on the extracted
layout. Hold is the worst of the slow and fast corners. Overflow and DRC wait for routing. Area is standard-cell area
without taps and fill. A record of each run that decided something is beside this table.

=====================  ===============  ==========  ========  =========  =========  =========  ===========
Run                    Stage reached    WNS (ns)    TNS (ns)  Hold       Overflow   DRC        Cell area
=====================  ===============  ==========  ========  =========  =========  =========  ===========
synthesis-mapping      synthesis        see record  n/a       not run    not run    not run    see record
place-1                detailed place   +2.21       0         not run    not run    not run    not recorded
place-2                detailed place   +0.856      0.000     not run    not run    not run    457,643 um2
cts-1                  clock tree       +0.547      0         +0.035     not run    not run    488,586 um2
place-3                detailed place   +1.408      0.000     not run    not run    not run    455,359 um2
cts-2                  clock tree       +0.869      0         -0.003     not run    not run    not recorded
cts-3                  clock tree       +0.751      0         +0.002     not run    not run    495,444 um2
route-1                GDS              see record  0         -0.025 ff  0          0          not recorded
cts-4                  global route     -1.003      see rec.  not run    stopped    not run    not recorded
cts-5                  clock tree       +0.433      0         +0.016     not run    not run    529,502 um2
route-2                GDS, sign-off    +0.296      0         +0.014 ff  0          0          563,961 um2
route-3                GDS, sign-off    +0.276      0         +0.029 ff  0          0          575,361 um2
eco-1                  ECO, GDS         -0.043      -0.043    +0.021 ff  not run    see rec.   576,668 um2
eco-2                  ECO, GDS         -0.094      -0.094    +0.022 ff  not run    0          576,660 um2
place-4                detailed place   not run     not run   not run    not run    not run    not recorded
cts-6                  clock tree       +0.368      0         -0.027     not run    not run    not recorded
route-4a               global route     as cts-6    as cts-6  as cts-6   5,311      not run    not recorded
route-4b               global route     not run     not run   not run    382        not run    not recorded
route-4                GDS, sign-off    +1.259      0         +0.057 ff  0          0          532,262 um2
eco-3                  ECO, sign-off    +0.793      0         +0.053 ff  not run    0          not recorded
route-5a               global route     not run     not run   not run    128        not run    not recorded
route-5                detailed route   not run     not run   not run    0          0 (route)  not recorded
route-6                GDS, sign-off    +1.390      0         +0.037 ff  0          0          548,430 um2
route-6a               GDS, sign-off    +1.512      0         -0.076 ff  0          0          not recorded
route-6b               GDS, sign-off    +1.469      0         +0.031 ff  0          0          550,349 um2
route-7                GDS, sign-off    +1.390      0         +0.037 ff  0          0          548,431 um2
eco-4                  ECO, sign-off    +0.905      0         +0.041 ff  not run    0          556,042 um2
route-8                GDS, sign-off    +1.469      0         +0.031 ff  0          0          550,349 um2
route-9                GDS, sign-off    +0.371      0         +0.040 ff  0          0          561,311 um2
eco-5                  ECO, sign-off    +1.160      0         +0.052 ff  not run    0          556,529 um2
route-9a               GDS, sign-off    +0.376      0         +0.039 ff  0          0          561,448 um2
eco-6                  ECO, failed      see record  see rec.  see rec.   not run    see rec.   see record
route-10               global route     not run     not run   not run    see rec.   not run    not recorded
route-11               GDS, sign-off    +0.669      0         +0.030 ff  0          0          562,745 um2
eco-7                  ECO, sign-off    +0.270      0         +0.046 ff  not run    0          566,508 um2
route-12               GDS, sign-off    +0.670      0         +0.051 ff  0          see rec.   not recorded
route-13               GDS, sign-off    +0.669      0         +0.050 ff  0          0          563,408 um2
eco-8                  ECO, sign-off    +0.333      0         +0.049 ff  not run    0          567,053 um2
route-14               GDS, sign-off    +0.865      0         +0.047 ff  0          0          590,606 um2
eco-9                  ECO, sign-off    +0.317      0         +0.049 ff  not run    0          594,725 um2
route-15               GDS, sign-off    +0.669      0         +0.008 ff  0          0          576,609 um2
route-16               GDS, sign-off    +0.686      0         +0.009 ff  0          0          576,580 um2
eco-10                 ECO, sign-off    -0.199      -1.016    -0.068 ff  not run    0          580,343 um2
=====================  ===============  ==========  ========  =========  =========  =========  ===========

Records: ``synthesis-mapping.rst``, ``place-1.rst``, ``place-2.rst``, ``cts-1.rst``, ``place-3.rst``, ``cts-2.rst``, ``cts-3.rst``, ``route-1.rst``, ``cts-4.rst``, ``cts-5.rst``, ``route-2.rst``, ``route-3.rst``, ``eco-1.rst``, ``eco-2.rst``, ``place-4.rst``, ``cts-6.rst``, ``route-4a.rst``, ``route-4b.rst``, ``route-4.rst``, ``eco-3.rst``, ``route-5a.rst``, ``route-5.rst``, ``route-6.rst``, ``route-6a.rst``, ``route-6b.rst``, ``route-7.rst``, ``eco-4.rst``, ``route-8.rst``, ``route-9.rst``, ``eco-5.rst``, ``route-9a.rst``, ``eco-6.rst``, ``route-10.rst``, ``route-11.rst``, ``eco-7.rst``, ``route-12.rst``, ``route-13.rst``, ``eco-8.rst``, ``route-14.rst``, ``eco-9.rst``, ``route-15.rst``, ``route-16.rst``, ``eco-10.rst``. ``own-checks.rst`` lists the bad inputs on which each of our own checks was seen
to fail. The picture ``placed.png`` is of place-3 and ``routed.png`` of route-15. ``signoff.csv`` is written by ``signoff run --record`` on route-16 (``grouper``) and on eco-10 (``grouper-eco``) and holds the figures that the check ``record`` compares against.
