# signoff targets
