# own checks that sign-off does not make
