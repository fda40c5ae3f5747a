#define _POSIX_C_SOURCE 200809L

#include "hdrm_model.h"

#include <errno.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>

/* REGISTERS */

void hdrm_regs_clear(struct hdrm_regs *regs)
{
    memset(regs, 0, sizeof *regs);
}

void hdrm_regs_write(struct hdrm_regs *regs, unsigned address, unsigned value)
{
    value &= 0xFFFF;
    if (address < 0x0C) {
        regs->black[address / 4][address % 4] = value & 0xFFF;
        return;
    }
    switch (address) {
    case HDRM_REG_RATIO_S: regs->ratio_s = value; break;
    case HDRM_REG_RATIO_L: regs->ratio_l = value; break;
    case HDRM_REG_CLIP_R: regs->clip_r = value & 0xFFF; break;
    case HDRM_REG_CLIP_L: regs->clip_l = value & 0xFFF; break;
    case HDRM_REG_OFFSET_S: regs->offset_s = value; break;
    case HDRM_REG_OFFSET_L: regs->offset_l = value; break;
    case HDRM_REG_SLOPE_S: regs->slope_s = value; break;
    case HDRM_REG_SLOPE_L: regs->slope_l = value; break;
    case HDRM_REG_FALL_S: regs->fall_s = value & 0xF; break;
    case HDRM_REG_FALL_L: regs->fall_l = value & 0xF; break;
    case HDRM_REG_RAMP_LO_S: regs->ramp_lo_s = value; break;
    case HDRM_REG_RAMP_SH_S: regs->ramp_sh_s = value & 0xF; break;
    case HDRM_REG_RAMP_HI_L: regs->ramp_hi_l = value; break;
    case HDRM_REG_RAMP_SH_L: regs->ramp_sh_l = value & 0xF; break;
    case HDRM_REG_FILTER_K: regs->filter_k = value & 0x7; break;
    default: break;
    }
}

int hdrm_regs_read(const struct hdrm_regs *regs, unsigned address, unsigned *value)
{
    if (address < 0x0C) {
        *value = regs->black[address / 4][address % 4];
        return 1;
    }
    switch (address) {
    case HDRM_REG_RATIO_S: *value = regs->ratio_s; return 1;
    case HDRM_REG_RATIO_L: *value = regs->ratio_l; return 1;
    case HDRM_REG_CLIP_R: *value = regs->clip_r; return 1;
    case HDRM_REG_CLIP_L: *value = regs->clip_l; return 1;
    case HDRM_REG_OFFSET_S: *value = regs->offset_s; return 1;
    case HDRM_REG_OFFSET_L: *value = regs->offset_l; return 1;
    case HDRM_REG_SLOPE_S: *value = regs->slope_s; return 1;
    case HDRM_REG_SLOPE_L: *value = regs->slope_l; return 1;
    case HDRM_REG_FALL_S: *value = regs->fall_s; return 1;
    case HDRM_REG_FALL_L: *value = regs->fall_l; return 1;
    case HDRM_REG_RAMP_LO_S: *value = regs->ramp_lo_s; return 1;
    case HDRM_REG_RAMP_SH_S: *value = regs->ramp_sh_s; return 1;
    case HDRM_REG_RAMP_HI_L: *value = regs->ramp_hi_l; return 1;
    case HDRM_REG_RAMP_SH_L: *value = regs->ramp_sh_l; return 1;
    case HDRM_REG_FILTER_K: *value = regs->filter_k; return 1;
    default: return 0;
    }
}

/* ARITHMETIC */

int32_t hdrm_rnd(int64_t x, int n)
{
    int64_t t;

    if (n == 0)
        return (int32_t)x;
    t = x + ((int64_t)1 << (n - 1));
    /* Floor division written out, because >> on a negative value is
       implementation-defined in C99. */
    if (t >= 0)
        return (int32_t)(t >> n);
    return (int32_t)-((-t + ((int64_t)1 << n) - 1) >> n);
}

static int clampi(int x, int low, int high)
{
    if (x < low)
        return low;
    if (x > high)
        return high;
    return x;
}

static int32_t min32(int32_t a, int32_t b)
{
    return a < b ? a : b;
}

static int32_t max32(int32_t a, int32_t b)
{
    return a > b ? a : b;
}

/* STRIPE SHAPING */

struct shaper {
    struct hdrm_stripe *stripes;
    int count;
    int capacity;
    struct hdrm_stripe current;
    int active;
    int rows;                            /* rows finished */
    int row_capacity;
    struct hdrm_quad row[HDRM_MAX_WIDTH];
    int column;
    int dropping;
};

static int shaper_grow_rows(struct shaper *shaper, int rows)
{
    struct hdrm_quad *quads;
    int width = shaper->current.width;

    if (rows <= shaper->row_capacity)
        return 0;
    if (shaper->row_capacity == 0)
        shaper->row_capacity = 32;
    while (shaper->row_capacity < rows)
        shaper->row_capacity *= 2;
    quads = realloc(shaper->current.quads, (size_t)shaper->row_capacity * width * sizeof *quads);
    if (!quads)
        return -1;
    shaper->current.quads = quads;
    return 0;
}

static int shaper_finish_row(struct shaper *shaper)
{
    struct hdrm_stripe *stripe = &shaper->current;
    int x;

    if (shaper->rows == 0) {
        int width = shaper->column;
        if (width < HDRM_MIN_WIDTH || width % 4 != 0) {
            width = width < HDRM_MIN_WIDTH ? HDRM_MIN_WIDTH : (width + 3) / 4 * 4;
            stripe->errors |= HDRM_STATUS_WIDTH_ERROR;
        }
        stripe->width = width;
    } else if (shaper->column < stripe->width) {
        stripe->errors |= HDRM_STATUS_LENGTH_ERROR;
    }

    for (x = shaper->column; x < stripe->width; x++)
        shaper->row[x] = shaper->row[shaper->column - 1];
    if (shaper_grow_rows(shaper, shaper->rows + 1))
        return -1;
    memcpy(stripe->quads + (size_t)shaper->rows * stripe->width, shaper->row, (size_t)stripe->width * sizeof shaper->row[0]);
    shaper->rows++;
    shaper->column = 0;
    return 0;
}

static int shaper_finish_stripe(struct shaper *shaper)
{
    struct hdrm_stripe *stripe = &shaper->current;
    int height = shaper->rows;
    int width = stripe->width;
    int y;

    if (height < HDRM_MIN_HEIGHT || height % 4 != 0) {
        height = height < HDRM_MIN_HEIGHT ? HDRM_MIN_HEIGHT : (height + 3) / 4 * 4;
        stripe->errors |= HDRM_STATUS_HEIGHT_ERROR;
    }
    if (shaper_grow_rows(shaper, height))
        return -1;
    for (y = shaper->rows; y < height; y++)
        memcpy(stripe->quads + (size_t)y * width, stripe->quads + (size_t)(shaper->rows - 1) * width, (size_t)width * sizeof *stripe->quads);
    stripe->height = height;

    if (shaper->count == shaper->capacity) {
        struct hdrm_stripe *grown;
        shaper->capacity = shaper->capacity ? 2 * shaper->capacity : 8;
        grown = realloc(shaper->stripes, (size_t)shaper->capacity * sizeof *grown);
        if (!grown)
            return -1;
        shaper->stripes = grown;
    }
    shaper->stripes[shaper->count++] = *stripe;
    memset(stripe, 0, sizeof *stripe);
    shaper->active = 0;
    shaper->rows = 0;
    shaper->row_capacity = 0;
    shaper->column = 0;
    shaper->dropping = 0;
    return 0;
}

int hdrm_shape(const struct hdrm_quad *in, long count, struct hdrm_stripe **stripes, int *stripe_count)
{
    struct shaper *shaper = calloc(1, sizeof *shaper);
    long i;
    int status = 0;

    if (!shaper)
        return -1;

    for (i = 0; i < count && status == 0; i++) {
        const struct hdrm_quad *quad = &in[i];
        int limit;

        if (!shaper->active) {
            shaper->active = 1;
            shaper->current.sof = quad->sof;
            shaper->current.width = HDRM_MAX_WIDTH;
        }

        /* A quad dropped from an overlong row can still end the stripe. */
        if (shaper->dropping) {
            if (quad->eos)
                status = shaper_finish_stripe(shaper);
            else if (quad->eol)
                shaper->dropping = 0;
            if (!quad->eos && quad->eol && shaper->rows == HDRM_MAX_HEIGHT) {
                shaper->current.errors |= HDRM_STATUS_HEIGHT_ERROR;
                status = shaper_finish_stripe(shaper);
            }
            continue;
        }

        limit = shaper->rows == 0 ? HDRM_MAX_WIDTH : shaper->current.width;
        shaper->row[shaper->column++] = *quad;

        if (quad->eol || quad->eos || shaper->column == limit) {
            int overlong = shaper->column == limit && !quad->eol && !quad->eos;
            if (overlong)
                shaper->current.errors |= shaper->rows == 0 ? HDRM_STATUS_WIDTH_ERROR : HDRM_STATUS_LENGTH_ERROR;
            status = shaper_finish_row(shaper);
            if (status)
                break;
            if (quad->eos) {
                status = shaper_finish_stripe(shaper);
            } else if (overlong) {
                shaper->dropping = 1;
            } else if (shaper->rows == HDRM_MAX_HEIGHT) {
                shaper->current.errors |= HDRM_STATUS_HEIGHT_ERROR;
                status = shaper_finish_stripe(shaper);
            }
        }
    }

    if (status == 0 && shaper->active)
        fprintf(stderr, "hdrm: input ends inside a stripe; %d rows discarded\n", shaper->rows);
    free(shaper->current.quads);
    *stripes = shaper->stripes;
    *stripe_count = shaper->count;
    free(shaper);
    return status;
}

void hdrm_stripes_free(struct hdrm_stripe *stripes, int stripe_count)
{
    int i;

    for (i = 0; i < stripe_count; i++)
        free(stripes[i].quads);
    free(stripes);
}

/* PLANE STORAGE */

#define PLANE_LIST(X) \
    X(g0, 12, 0) X(y, 3, 0) X(clip, 1, 0) X(score, 2, 0) X(w, 2, 0) X(m, 2, 0) X(d, 2, 0) \
    X(g1, 12, 1) X(g2, 12, 2) X(l0, 12, 0) X(l1, 12, 1) X(d1, 2, 1) X(d2, 2, 2) \
    X(b0, 4, 0) X(b1, 4, 1) X(b2, 4, 2) X(r1, 4, 1) X(r0, 4, 0) X(out, 4, 0)

static int32_t **plane_slots(struct hdrm_planes *planes, const char *name, int *count, int *level)
{
#define SLOT(field, n, lvl) \
    if (strcmp(name, #field) == 0) { *count = n; *level = lvl; return (int32_t **)&planes->field; }
    PLANE_LIST(SLOT)
#undef SLOT
    return NULL;
}

static const char *const plane_names[] = {
#define NAME(field, n, lvl) #field,
    PLANE_LIST(NAME)
#undef NAME
};

int hdrm_planes_alloc(struct hdrm_planes *planes, int width, int height)
{
    size_t i;
    int j;

    memset(planes, 0, sizeof *planes);
    planes->width = width;
    planes->height = height;
    for (i = 0; i < sizeof plane_names / sizeof plane_names[0]; i++) {
        int count, level;
        int32_t **slots = plane_slots(planes, plane_names[i], &count, &level);
        size_t size = (size_t)(width >> level) * (height >> level);
        for (j = 0; j < count; j++) {
            slots[j] = calloc(size ? size : 1, sizeof(int32_t));
            if (!slots[j]) {
                hdrm_planes_free(planes);
                return -1;
            }
        }
    }
    return 0;
}

void hdrm_planes_free(struct hdrm_planes *planes)
{
    size_t i;
    int j;

    for (i = 0; i < sizeof plane_names / sizeof plane_names[0]; i++) {
        int count, level;
        int32_t **slots = plane_slots(planes, plane_names[i], &count, &level);
        for (j = 0; j < count; j++) {
            free(slots[j]);
            slots[j] = NULL;
        }
    }
}

/* FILTERS */

void hdrm_row_filter(const int32_t *score, int32_t *w, int count, int k)
{
    int32_t a;
    int x;

    if (count <= 0)
        return;
    a = score[0] << k;
    w[0] = hdrm_rnd(a, k);
    for (x = 1; x < count; x++) {
        a = a + score[x] - w[x - 1];
        if (a > (score[x] << k))
            a = score[x] << k;
        w[x] = hdrm_rnd(a, k);
    }
}

static void min3x3(const int32_t *in, int width, int height, int32_t *out)
{
    int x, y, u, v;

    for (y = 0; y < height; y++) {
        for (x = 0; x < width; x++) {
            int32_t low = in[y * width + x];
            for (v = -1; v <= 1; v++)
                for (u = -1; u <= 1; u++)
                    low = min32(low, in[clampi(y + v, 0, height - 1) * width + clampi(x + u, 0, width - 1)]);
            out[y * width + x] = low;
        }
    }
}

static void box3x3(const int32_t *in, int width, int height, int32_t *out)
{
    int x, y, u, v;

    for (y = 0; y < height; y++) {
        for (x = 0; x < width; x++) {
            int32_t sum = 0;
            for (v = -1; v <= 1; v++)
                for (u = -1; u <= 1; u++)
                    sum += in[clampi(y + v, 0, height - 1) * width + clampi(x + u, 0, width - 1)];
            out[y * width + x] = (sum + 4) / 9;
        }
    }
}

/* width and height are those of the input plane */
void hdrm_reduce(const int32_t *in, int width, int height, int32_t *out)
{
    static const int taps[3] = {1, 2, 1};
    int i, j, u, v;

    for (i = 0; i < height / 2; i++) {
        for (j = 0; j < width / 2; j++) {
            int64_t sum = 0;
            for (u = -1; u <= 1; u++)
                for (v = -1; v <= 1; v++)
                    sum += taps[u + 1] * taps[v + 1] * in[clampi(2 * i + u, 0, height - 1) * width + clampi(2 * j + v, 0, width - 1)];
            out[i * (width / 2) + j] = hdrm_rnd(sum, 4);
        }
    }
}

/* width and height are those of the input plane; out is twice each */
void hdrm_expand(const int32_t *in, int width, int height, int32_t *out)
{
    int x, y;

    for (y = 0; y < 2 * height; y++) {
        int top = y / 2;
        int bottom = clampi((y + 1) / 2, 0, height - 1);
        for (x = 0; x < 2 * width; x++) {
            int left = x / 2;
            int right = clampi((x + 1) / 2, 0, width - 1);
            int64_t sum;
            if (y % 2 == 0 && x % 2 == 0)
                sum = 4 * (int64_t)in[top * width + left];
            else if (y % 2 == 0)
                sum = 2 * (int64_t)in[top * width + left] + 2 * (int64_t)in[top * width + right];
            else if (x % 2 == 0)
                sum = 2 * (int64_t)in[top * width + left] + 2 * (int64_t)in[bottom * width + left];
            else
                sum = (int64_t)in[top * width + left] + in[top * width + right] + in[bottom * width + left] + in[bottom * width + right];
            out[y * 2 * width + x] = hdrm_rnd(sum, 2);
        }
    }
}

/* MERGE */

static int32_t normalize(int32_t raw, int32_t black, int32_t ratio)
{
    int32_t v = max32(raw - black, 0);
    return min32(hdrm_rnd((int64_t)v * ratio, 12), 65535);
}

static int32_t consistency(int32_t y, int32_t y_ref, int32_t offset, int32_t slope, int fall)
{
    int32_t threshold = offset + hdrm_rnd((int64_t)slope * y_ref, 12);
    int32_t diff = y > y_ref ? y - y_ref : y_ref - y;
    int32_t excess = diff - threshold;

    if (excess <= 0)
        return 128;
    return 128 - min32(128, excess >> fall);
}

static void laplacian(const int32_t *fine, const int32_t *coarse, int width, int height, int32_t *out)
{
    int32_t *expanded = malloc((size_t)width * height * sizeof *expanded);
    int i;

    hdrm_expand(coarse, width / 2, height / 2, expanded);
    for (i = 0; i < width * height; i++)
        out[i] = fine[i] - expanded[i];
    free(expanded);
}

static void blend(const int32_t *const *lap, const int32_t *ds, const int32_t *dl, int size, int32_t *out)
{
    int i;

    for (i = 0; i < size; i++) {
        int64_t dr = 256 - ds[i] - dl[i];
        int64_t sum = ds[i] * (int64_t)lap[HDRM_SHORT][i] + dr * lap[HDRM_REF][i] + dl[i] * (int64_t)lap[HDRM_LONG][i];
        out[i] = hdrm_rnd(sum, 8);
    }
}

static void collapse(const int32_t *band, const int32_t *coarse, int width, int height, int32_t *out)
{
    int32_t *expanded = malloc((size_t)width * height * sizeof *expanded);
    int i;

    hdrm_expand(coarse, width / 2, height / 2, expanded);
    for (i = 0; i < width * height; i++)
        out[i] = band[i] + expanded[i];
    free(expanded);
}

int hdrm_merge(const struct hdrm_regs *regs, const struct hdrm_stripe *stripe, struct hdrm_planes *planes)
{
    int width = stripe->width;
    int height = stripe->height;
    int size = width * height;
    int w1 = width / 2, h1 = height / 2;
    int w2 = width / 4, h2 = height / 4;
    int i, b, c, y, k;

    if (width % 4 != 0 || height % 4 != 0 || width < 4 || height < 4)
        return -1;
    if (hdrm_planes_alloc(planes, width, height))
        return -1;

    /* NORMALIZATION AND SCORES */
    for (i = 0; i < size; i++) {
        const struct hdrm_quad *quad = &stripe->quads[i];
        int32_t luma[3];
        int ref_clipped = 0, long_clipped = 0;
        int32_t ramp_s, ramp_l, c_s, c_l;

        for (c = 0; c < 4; c++) {
            int32_t n_s = normalize(quad->raw[HDRM_SHORT][c], regs->black[HDRM_SHORT][c], regs->ratio_s);
            int32_t n_r = max32(quad->raw[HDRM_REF][c] - regs->black[HDRM_REF][c], 0);
            int32_t n_l = normalize(quad->raw[HDRM_LONG][c], regs->black[HDRM_LONG][c], regs->ratio_l);
            if (quad->raw[HDRM_REF][c] >= regs->clip_r) {
                n_r = n_s;
                ref_clipped = 1;
            }
            if (quad->raw[HDRM_LONG][c] >= regs->clip_l)
                long_clipped = 1;
            planes->g0[HDRM_SHORT][c][i] = n_s;
            planes->g0[HDRM_REF][c][i] = n_r;
            planes->g0[HDRM_LONG][c][i] = n_l;
        }
        for (b = 0; b < 3; b++) {
            int32_t sum = 0;
            for (c = 0; c < 4; c++)
                sum += planes->g0[b][c][i];
            luma[b] = hdrm_rnd(sum, 2);
            planes->y[b][i] = luma[b];
        }
        planes->clip[i] = ref_clipped | long_clipped << 1;

        c_s = consistency(luma[HDRM_SHORT], luma[HDRM_REF], regs->offset_s, regs->slope_s, regs->fall_s);
        c_l = consistency(luma[HDRM_LONG], luma[HDRM_REF], regs->offset_l, regs->slope_l, regs->fall_l);
        ramp_s = min32(128, max32(0, luma[HDRM_REF] - regs->ramp_lo_s) >> regs->ramp_sh_s);
        ramp_l = min32(128, max32(0, regs->ramp_hi_l - luma[HDRM_REF]) >> regs->ramp_sh_l);
        planes->score[HDRM_WS][i] = min32(ramp_s, ref_clipped ? 128 : c_s);
        planes->score[HDRM_WL][i] = long_clipped ? 0 : min32(ramp_l, c_l);
    }

    /* WEIGHTS */
    for (k = 0; k < 2; k++) {
        for (y = 0; y < height; y++)
            hdrm_row_filter(planes->score[k] + y * width, planes->w[k] + y * width, width, regs->filter_k);
        min3x3(planes->w[k], width, height, planes->m[k]);
        box3x3(planes->m[k], width, height, planes->d[k]);
        hdrm_reduce(planes->d[k], width, height, planes->d1[k]);
        hdrm_reduce(planes->d1[k], w1, h1, planes->d2[k]);
    }

    /* PYRAMIDS */
    for (b = 0; b < 3; b++) {
        for (c = 0; c < 4; c++) {
            hdrm_reduce(planes->g0[b][c], width, height, planes->g1[b][c]);
            hdrm_reduce(planes->g1[b][c], w1, h1, planes->g2[b][c]);
            laplacian(planes->g0[b][c], planes->g1[b][c], width, height, planes->l0[b][c]);
            laplacian(planes->g1[b][c], planes->g2[b][c], w1, h1, planes->l1[b][c]);
        }
    }

    /* BLEND AND COLLAPSE */
    for (c = 0; c < 4; c++) {
        const int32_t *lap0[3], *lap1[3], *lap2[3];
        for (b = 0; b < 3; b++) {
            lap0[b] = planes->l0[b][c];
            lap1[b] = planes->l1[b][c];
            lap2[b] = planes->g2[b][c];
        }
        blend(lap0, planes->d[HDRM_WS], planes->d[HDRM_WL], size, planes->b0[c]);
        blend(lap1, planes->d1[HDRM_WS], planes->d1[HDRM_WL], w1 * h1, planes->b1[c]);
        blend(lap2, planes->d2[HDRM_WS], planes->d2[HDRM_WL], w2 * h2, planes->b2[c]);
        collapse(planes->b1[c], planes->b2[c], w1, h1, planes->r1[c]);
        collapse(planes->b0[c], planes->r1[c], width, height, planes->r0[c]);
        for (i = 0; i < size; i++)
            planes->out[c][i] = clampi(planes->r0[c][i], 0, 65535);
    }
    return 0;
}

/* DUMP */

static int dump_plane(const char *dir, const char *name, const int32_t *plane, int width, int height, int bits)
{
    char path[1024];
    FILE *file;
    int digits = (bits + 3) / 4;
    uint32_t mask = bits >= 32 ? 0xFFFFFFFFu : ((uint32_t)1 << bits) - 1;
    int i;

    snprintf(path, sizeof path, "%s/%s.hex", dir, name);
    file = fopen(path, "w");
    if (!file)
        return -1;
    fprintf(file, "// %s %d x %d, %d bits\n", name, width, height, bits);
    for (i = 0; i < width * height; i++)
        fprintf(file, "%0*X\n", digits, (unsigned)((uint32_t)plane[i] & mask));
    return fclose(file);
}

static int make_dir(const char *path)
{
    if (mkdir(path, 0777) == 0 || errno == EEXIST)
        return 0;
    return -1;
}

int hdrm_dump(const char *dir, int index, const struct hdrm_stripe *stripe, const struct hdrm_planes *planes)
{
    static const char bracket[3] = {'s', 'r', 'l'};
    static const char weight[2] = {'s', 'l'};
    char sub[1024], path[1100], name[64];
    int width = planes->width, height = planes->height;
    int status = 0;
    int b, c, k;
    FILE *file;

    if (make_dir(dir))
        return -1;
    snprintf(sub, sizeof sub, "%s/stripe%03d", dir, index);
    if (make_dir(sub))
        return -1;

    snprintf(path, sizeof path, "%s/shape.txt", sub);
    file = fopen(path, "w");
    if (!file)
        return -1;
    fprintf(file, "width %d\nheight %d\nsof %d\nerrors %02X\n", stripe->width, stripe->height, stripe->sof, stripe->errors);
    fclose(file);

    for (b = 0; b < 3; b++) {
        for (c = 0; c < 4; c++) {
            snprintf(name, sizeof name, "g0_%c%d", bracket[b], c);
            status |= dump_plane(sub, name, planes->g0[b][c], width, height, 16);
            snprintf(name, sizeof name, "g1_%c%d", bracket[b], c);
            status |= dump_plane(sub, name, planes->g1[b][c], width / 2, height / 2, 16);
            snprintf(name, sizeof name, "g2_%c%d", bracket[b], c);
            status |= dump_plane(sub, name, planes->g2[b][c], width / 4, height / 4, 16);
            snprintf(name, sizeof name, "l0_%c%d", bracket[b], c);
            status |= dump_plane(sub, name, planes->l0[b][c], width, height, 17);
            snprintf(name, sizeof name, "l1_%c%d", bracket[b], c);
            status |= dump_plane(sub, name, planes->l1[b][c], width / 2, height / 2, 17);
        }
        snprintf(name, sizeof name, "y_%c", bracket[b]);
        status |= dump_plane(sub, name, planes->y[b], width, height, 16);
    }
    status |= dump_plane(sub, "clip", planes->clip, width, height, 2);

    for (k = 0; k < 2; k++) {
        snprintf(name, sizeof name, "score_%c", weight[k]);
        status |= dump_plane(sub, name, planes->score[k], width, height, 8);
        snprintf(name, sizeof name, "w_%c", weight[k]);
        status |= dump_plane(sub, name, planes->w[k], width, height, 8);
        snprintf(name, sizeof name, "m_%c", weight[k]);
        status |= dump_plane(sub, name, planes->m[k], width, height, 8);
        snprintf(name, sizeof name, "d_%c", weight[k]);
        status |= dump_plane(sub, name, planes->d[k], width, height, 8);
        snprintf(name, sizeof name, "d1_%c", weight[k]);
        status |= dump_plane(sub, name, planes->d1[k], width / 2, height / 2, 8);
        snprintf(name, sizeof name, "d2_%c", weight[k]);
        status |= dump_plane(sub, name, planes->d2[k], width / 4, height / 4, 8);
    }

    for (c = 0; c < 4; c++) {
        snprintf(name, sizeof name, "b0_%d", c);
        status |= dump_plane(sub, name, planes->b0[c], width, height, 17);
        snprintf(name, sizeof name, "b1_%d", c);
        status |= dump_plane(sub, name, planes->b1[c], width / 2, height / 2, 17);
        snprintf(name, sizeof name, "b2_%d", c);
        status |= dump_plane(sub, name, planes->b2[c], width / 4, height / 4, 17);
        snprintf(name, sizeof name, "r1_%d", c);
        status |= dump_plane(sub, name, planes->r1[c], width / 2, height / 2, 18);
        snprintf(name, sizeof name, "r0_%d", c);
        status |= dump_plane(sub, name, planes->r0[c], width, height, 19);
        snprintf(name, sizeof name, "out_%d", c);
        status |= dump_plane(sub, name, planes->out[c], width, height, 16);
    }
    return status ? -1 : 0;
}

/* STREAM */

long hdrm_run(const struct hdrm_regs *sets, int set_count, const struct hdrm_quad *in, long in_count,
              struct hdrm_out_quad **out, int **stripe_errors, int *stripe_count, const char *dump_dir)
{
    struct hdrm_stripe *stripes;
    struct hdrm_out_quad *quads = NULL;
    int *errors = NULL;
    const struct hdrm_regs *regs = &sets[0];
    int next = 0;
    int count, s;
    long total = 0, n = 0;

    if (hdrm_shape(in, in_count, &stripes, &count))
        return -1;
    for (s = 0; s < count; s++)
        total += (long)stripes[s].width * stripes[s].height;
    quads = calloc(total ? total : 1, sizeof *quads);
    errors = calloc(count > 0 ? (size_t)count : 1, sizeof *errors);
    if (!quads || !errors)
        goto fail;

    for (s = 0; s < count; s++) {
        struct hdrm_planes planes;
        int size = stripes[s].width * stripes[s].height;
        int i, c;

        if (stripes[s].sof && next < set_count)
            regs = &sets[next++];
        if (hdrm_merge(regs, &stripes[s], &planes))
            goto fail;
        if (dump_dir && hdrm_dump(dump_dir, s, &stripes[s], &planes)) {
            fprintf(stderr, "hdrm: cannot write dump in %s\n", dump_dir);
            hdrm_planes_free(&planes);
            goto fail;
        }
        for (i = 0; i < size; i++) {
            struct hdrm_out_quad *quad = &quads[n + i];
            for (c = 0; c < 4; c++)
                quad->data[c] = (uint16_t)planes.out[c][i];
            quad->sof = i == 0 && stripes[s].sof;
            quad->eol = (i + 1) % stripes[s].width == 0;
            quad->eos = i == size - 1;
        }
        n += size;
        errors[s] = stripes[s].errors;
        hdrm_planes_free(&planes);
    }

    hdrm_stripes_free(stripes, count);
    *out = quads;
    if (stripe_errors)
        *stripe_errors = errors;
    else
        free(errors);
    if (stripe_count)
        *stripe_count = count;
    return n;

fail:
    hdrm_stripes_free(stripes, count);
    free(quads);
    free(errors);
    return -1;
}

/* HEX FILES */

/* Reads the next data line into digits; skips blank lines and // comments. */
static int next_hex_line(FILE *file, char *digits, size_t size)
{
    char line[512];

    while (fgets(line, sizeof line, file)) {
        char *p = line;
        size_t n = 0;
        char *comment = strstr(line, "//");
        if (comment)
            *comment = '\0';
        while (*p) {
            char ch = *p++;
            if ((ch >= '0' && ch <= '9') || (ch >= 'a' && ch <= 'f') || (ch >= 'A' && ch <= 'F')) {
                if (n + 1 < size)
                    digits[n++] = ch;
            } else if (ch != ' ' && ch != '\t' && ch != '\r' && ch != '\n' && ch != '_') {
                return -1;
            }
        }
        digits[n] = '\0';
        if (n)
            return (int)n;
    }
    return 0;
}

static int hex_value(char ch)
{
    if (ch >= '0' && ch <= '9')
        return ch - '0';
    if (ch >= 'a' && ch <= 'f')
        return ch - 'a' + 10;
    return ch - 'A' + 10;
}

/* Bit i of a hex string, counted from its last digit. */
static unsigned hex_bit(const char *digits, int length, int i)
{
    int position = length - 1 - i / 4;
    if (position < 0)
        return 0;
    return (unsigned)(hex_value(digits[position]) >> (i % 4)) & 1;
}

static unsigned hex_field(const char *digits, int length, int low, int bits)
{
    unsigned value = 0;
    int i;

    for (i = bits - 1; i >= 0; i--)
        value = value << 1 | hex_bit(digits, length, low + i);
    return value;
}

long hdrm_read_in(const char *path, struct hdrm_quad **quads)
{
    FILE *file = fopen(path, "r");
    struct hdrm_quad *list = NULL;
    long count = 0, capacity = 0;
    char digits[64];
    int length;

    if (!file)
        return -1;
    while ((length = next_hex_line(file, digits, sizeof digits)) > 0) {
        struct hdrm_quad *quad;
        int b, c;
        if (count == capacity) {
            struct hdrm_quad *grown;
            capacity = capacity ? 2 * capacity : 1024;
            grown = realloc(list, (size_t)capacity * sizeof *grown);
            if (!grown) {
                length = -1;
                break;
            }
            list = grown;
        }
        quad = &list[count++];
        for (b = 0; b < 3; b++)
            for (c = 0; c < 4; c++)
                quad->raw[b][c] = (uint16_t)hex_field(digits, length, 48 * b + 12 * c, 12);
        quad->sof = (unsigned char)hex_bit(digits, length, 144);
        quad->eol = (unsigned char)hex_bit(digits, length, 145);
        quad->eos = (unsigned char)hex_bit(digits, length, 146);
    }
    fclose(file);
    if (length < 0) {
        free(list);
        return -1;
    }
    *quads = list;
    return count;
}

int hdrm_write_in(const char *path, const char *banner, const struct hdrm_quad *quads, long count)
{
    FILE *file = fopen(path, "w");
    long i;

    if (!file)
        return -1;
    if (banner)
        fprintf(file, "%s\n", banner);
    for (i = 0; i < count; i++) {
        const struct hdrm_quad *quad = &quads[i];
        int b, c;
        fprintf(file, "%X", quad->eos << 2 | quad->eol << 1 | quad->sof);
        /* bits 143:0 are 36 digits, three per sample, most significant first */
        for (b = 2; b >= 0; b--)
            for (c = 3; c >= 0; c--)
                fprintf(file, "%03X", quad->raw[b][c] & 0xFFF);
        fputc('\n', file);
    }
    return fclose(file);
}

long hdrm_read_out(const char *path, struct hdrm_out_quad **quads)
{
    FILE *file = fopen(path, "r");
    struct hdrm_out_quad *list = NULL;
    long count = 0, capacity = 0;
    char digits[64];
    int length;

    if (!file)
        return -1;
    while ((length = next_hex_line(file, digits, sizeof digits)) > 0) {
        struct hdrm_out_quad *quad;
        int c;
        if (count == capacity) {
            struct hdrm_out_quad *grown;
            capacity = capacity ? 2 * capacity : 1024;
            grown = realloc(list, (size_t)capacity * sizeof *grown);
            if (!grown) {
                length = -1;
                break;
            }
            list = grown;
        }
        quad = &list[count++];
        for (c = 0; c < 4; c++)
            quad->data[c] = (uint16_t)hex_field(digits, length, 16 * c, 16);
        quad->sof = (unsigned char)hex_bit(digits, length, 64);
        quad->eol = (unsigned char)hex_bit(digits, length, 65);
        quad->eos = (unsigned char)hex_bit(digits, length, 66);
    }
    fclose(file);
    if (length < 0) {
        free(list);
        return -1;
    }
    *quads = list;
    return count;
}

int hdrm_write_out(const char *path, const char *banner, const struct hdrm_out_quad *quads, long count)
{
    FILE *file = fopen(path, "w");
    long i;

    if (!file)
        return -1;
    if (banner)
        fprintf(file, "%s\n", banner);
    for (i = 0; i < count; i++) {
        const struct hdrm_out_quad *quad = &quads[i];
        fprintf(file, "%X%04X%04X%04X%04X\n", quad->eos << 2 | quad->eol << 1 | quad->sof,
                quad->data[3], quad->data[2], quad->data[1], quad->data[0]);
    }
    return fclose(file);
}

int hdrm_read_regs(const char *path, struct hdrm_regs *regs)
{
    FILE *file = fopen(path, "r");
    char digits[64];
    int length;

    if (!file)
        return -1;
    while ((length = next_hex_line(file, digits, sizeof digits)) > 0)
        hdrm_regs_write(regs, hex_field(digits, length, 16, 8), hex_field(digits, length, 0, 16));
    fclose(file);
    return length < 0 ? -1 : 0;
}

static const unsigned regs_order[] = {
    0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09, 0x0A, 0x0B,
    0x10, 0x11, 0x12, 0x13, 0x14, 0x15, 0x16, 0x17, 0x18, 0x19, 0x1A, 0x1B, 0x1C, 0x1D, 0x1E,
};

long hdrm_regs_lines(void)
{
    return (long)(sizeof regs_order / sizeof regs_order[0]);
}

int hdrm_write_regs(const char *path, const char *banner, const struct hdrm_regs *regs)
{
    FILE *file = fopen(path, "w");
    size_t i;

    if (!file)
        return -1;
    if (banner)
        fprintf(file, "%s\n", banner);
    for (i = 0; i < sizeof regs_order / sizeof regs_order[0]; i++) {
        unsigned value = 0;
        hdrm_regs_read(regs, regs_order[i], &value);
        fprintf(file, "%02X%04X\n", regs_order[i], value);
    }
    return fclose(file);
}
