# A slot that completes its word leaves every lane of the rotated word in its
# collector's residue, not only the lanes that spill into the next word.
s/assign take\[b\] = completes ? before_spill_end : in_window;/assign take[b] = completes ? 1'b1 : in_window;/
