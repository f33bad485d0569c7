s/output logic         llr_valid,/output logic         llr_valid ,/
