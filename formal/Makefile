BUILD ?= ../build/formal
TIMEOUT ?= 900

# proofs that a surviving mutant changes no output the design uses
PROOFS := staging_port2 older_q_check0 older_q_check27 older_q_data0 older_q_data127 rot_valid

# bad inputs: each must end in a counterexample on the named assertion, rot_valid_low in the
# induction step
BAD := staging_port0 older_q_repeat rot_valid_low

.PHONY: all prove bad

all: prove bad

prove:
	@for case in $(PROOFS); do python3 prove.py $$case --build $(BUILD) --timeout $(TIMEOUT) || exit 1; done

bad:
	@for case in $(BAD); do python3 prove.py $$case --build $(BUILD) --timeout $(TIMEOUT) || exit 1; done
