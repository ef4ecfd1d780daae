s/flush_4 <= flush_3;/flush_4 <= flush_2;/
