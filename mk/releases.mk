# earlier releases, rebuilt from their own commit: `make release_rebuild RELEASE=1.1`
# extracts the commit's files with git archive into build/releases/1.1/ and runs
# that commit's `make signoff` there, with its own build folder inside. Release 1.0
# is built from the commit of release 1.0.1, which keeps release 1.0's layout and
# hands over the paired timing models; release 1.1's commit builds release 1.0's
# layout and the flood window ECO on it. Not run in continuous integration
RELEASE ?=
RELEASE_COMMIT_1.0 := 87db7a96b2a8896d5a553dbb371bbb44ad1044e0
RELEASE_COMMIT_1.1 := 2a580982cee728c1a2338f7826c0e1930bc998c8
RELEASE_DIR := build/releases/$(RELEASE)
RELEASE_SIGNOFF_ARGS ?= --release

.PHONY: release_rebuild
release_rebuild:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || \
	  { echo "FAIL RELEASE must be 1.0 or 1.1, not '$(RELEASE)'"; exit 1; }
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	git archive --format=tar $(RELEASE_COMMIT_$(RELEASE)) | tar -x -C $(RELEASE_DIR)
	$(MAKE) -C $(RELEASE_DIR) signoff THREADS=$(THREADS) BUILD=build/crystal_processor \
	  SIGNOFF_ARGS=$(RELEASE_SIGNOFF_ARGS)
