set skew_limit 100.0
