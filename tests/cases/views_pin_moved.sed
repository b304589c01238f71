# Bad input for the views check: sample_valid moved from the notch's south edge to a track on the die's
# south edge
/^  PIN sample_valid$/,/^  END sample_valid$/s/RECT .*/RECT  249.984 0 250.008 0.4 ;/
