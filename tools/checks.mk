# Simulator command for mk/checks.mk, as $(call simulate,TOP,FILE_LIST,PLUSARGS)
simulate = poppy sim --threads $(CHECK_THREADS) -nospecify --top $(1) -f $(2) $(3)
