# The platform's capacity reduction of 0.25 stands on every signal layer.
