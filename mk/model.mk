# ============================================================================
# model.mk  Murphi models of the egress ring and forwarding pipeline
# ============================================================================

MODEL_DIR   := model/murphi
MODEL_OUT   := $(BUILD)/model
MODEL_CHECK := $(MODEL_DIR)/check.sh

.PHONY: model-murphi model-ring model-ring2 model-ring-bugs model-fwd model-fwd-bugs

# egress ring, one port with a double-bit upset, two ports without
model-ring:
	$(MODEL_CHECK) $(MODEL_DIR)/ring.m $(MODEL_OUT) ring pass

model-ring2:
	$(MODEL_CHECK) $(MODEL_DIR)/ring.m $(MODEL_OUT) ring2 pass NPORT=2 NMASK=3 NF=3 NDED=0

# each variant drops one rule of the design and must give a counterexample
model-ring-bugs:
	$(MODEL_CHECK) $(MODEL_DIR)/ring.m $(MODEL_OUT) ring_admit fail:ownership BUG_ADMIT=true
	$(MODEL_CHECK) $(MODEL_DIR)/ring.m $(MODEL_OUT) ring_scrub "fail:scrub write-back" BUG_SCRUB=true
	$(MODEL_CHECK) $(MODEL_DIR)/ring.m $(MODEL_OUT) ring_collide fail:data: BUG_COLLIDE=true

# forwarding pipeline: learns and lookups, maintenance, and a mix of both
model-fwd:
	$(MODEL_CHECK) $(MODEL_DIR)/fwd.m $(MODEL_OUT) fwd_learn pass NHOST=0 NAGE=0 NSCRUB=0
	$(MODEL_CHECK) $(MODEL_DIR)/fwd.m $(MODEL_OUT) fwd_maint pass NFRAME=1
	$(MODEL_CHECK) $(MODEL_DIR)/fwd.m $(MODEL_OUT) fwd_mix pass NFRAME=2 NSCRUB=0 SAMAX=2 DAMAX=1

# each variant drops one rule of the issue logic and must give a counterexample
model-fwd-bugs:
	$(MODEL_CHECK) $(MODEL_DIR)/fwd.m $(MODEL_OUT) fwd_nostall_move "fail:order: lookup" \
	    STALL=false NHOST=0 NAGE=0 NSCRUB=0 INIT=2 SAMAX=1 DAMAX=1
	$(MODEL_CHECK) $(MODEL_DIR)/fwd.m $(MODEL_OUT) fwd_nostall_victim "fail:order: table" \
	    STALL=false NHOST=0 NAGE=0 NSCRUB=0 INIT=1 DAMAX=0
	$(MODEL_CHECK) $(MODEL_DIR)/fwd.m $(MODEL_OUT) fwd_nostall_host "fail:order: table" \
	    STALL=false NFRAME=0 NSCRUB=0
	$(MODEL_CHECK) $(MODEL_DIR)/fwd.m $(MODEL_OUT) fwd_nostall_scrub "fail:order: table" \
	    STALL=false NFRAME=0 NHOST=0
	$(MODEL_CHECK) $(MODEL_DIR)/fwd.m $(MODEL_OUT) fwd_nostall "fail:order" STALL=false
	$(MODEL_CHECK) $(MODEL_DIR)/fwd.m $(MODEL_OUT) fwd_nobypass_w "fail:order: lookup" \
	    BYPASS_W=false NHOST=0 NAGE=0 NSCRUB=0 INIT=2 SAMAX=1 DAMAX=1
	$(MODEL_CHECK) $(MODEL_DIR)/fwd.m $(MODEL_OUT) fwd_nobypass_left "fail:order: lookup" \
	    BYPASS_LEFT=false NHOST=0 NAGE=0 NSCRUB=0 INIT=2 SAMAX=1 DAMAX=1
	$(MODEL_CHECK) $(MODEL_DIR)/fwd.m $(MODEL_OUT) fwd_nourgent fail:wait URGENT=false NHOST=0 NAGE=0

# one recipe, so the verifiers never share the machine's cores
model-murphi:
	$(MAKE) --no-print-directory model-ring
	$(MAKE) --no-print-directory model-ring2
	$(MAKE) --no-print-directory model-ring-bugs
	$(MAKE) --no-print-directory model-fwd
	$(MAKE) --no-print-directory model-fwd-bugs

MODEL_TARGETS += model-murphi
