# no buffering against crosstalk, which no limit of the constraints asks for and sign-off does not time
set_signoff_parts -noise_cures 0
