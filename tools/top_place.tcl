# Layout tool settings for the top's placement

# Turn off the repair's buffering against switching neighbours. No limit of the specification asks for it, and at
# depth 3 it put about 7,000 buffers into the spine, most of them in its crowded centre. The setting is kept in the
# database for every later step.
set_signoff_parts -noise_cures 0
puts "top_place: noise cures off ([get_signoff_parts])"
