s/^\(make_tracks Metal3 .* -y_pitch\) 0\.42$/\1 0.36/
