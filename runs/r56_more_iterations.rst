r56 More router iterations on r46's route
=====================  =====  =============  =============  ===============  ===============
iteration              total  Metal4 shorts  Metal5 shorts  Metal4 spacing   Metal2, Metal3
=====================  =====  =============  =============  ===============  ===============
r46, tenth             3,329  2,041          690            254              219
r56, fourth            3,222
r56, fifth             3,189  1,999          681            242              178
r56, sixth             3,185
=====================  =====  =============  =============  ===============  ===============

The Metal4 and Metal5 shorts, which are the wires led into the macros
beside their pin rows (r51), hardly move: the router has no free track
for them inside its guides or near them. The run was stopped after the
sixth iteration and its database was not kept. More iterations alone are
no fix for the base; they do matter for the ECO rounds, whose router
reroutes thousands of nets and which ran only one or two iterations
(r54).
