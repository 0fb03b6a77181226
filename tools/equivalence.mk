include tools/eqcheck.mk
