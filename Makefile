# Sabah-LSU build

.PHONY: all test
all: test

include mk/*.mk
