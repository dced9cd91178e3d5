# Settings of laypnr's own, sourced by every layout stage once its design is loaded

# Repairs buffer no net against what switching neighbours might do to it. Sign-off times
# without crosstalk, and at the top these cures took over 15,000 buffers on the buses that
# cross the slices.
set_signoff_parts -noise_cures 0
