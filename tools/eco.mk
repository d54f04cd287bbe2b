# metal-only route of changed nets and its check, at four threads
ECO_THREADS := 4
ECO_ROUTE_RUN = $(PNR_EXE) -threads $(ECO_THREADS) -no_splash -exit
