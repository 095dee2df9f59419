"""Reference model of the impulse noise canceller."""
